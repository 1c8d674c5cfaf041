Flat timing of the engine (F0 to F4, F8, F9)
============================================

``make flat-timing`` links the routed top and the routed slice as one hierarchy, reads the top's SPEF and
one copy of the slice's SPEF per instance (``read_spef -path``), and times every mode at SS and FF, one
corner a session. The slice alone is timed the same way with its own constraints. ``scripts/flat_table.py``
then compares, for each instance, port group (record, credit, transmit, event, scan), mode and corner, the
worst slack of the paths through the instance's pins with the slice's own slack at those ports, and fails
when one is more than 20 ps worse. It also gives the clock arrival at the registers at both ends of each
worst path. The parasitics come from the kit's extraction rules, which sign-off also uses for both corners.
Since F9 the top is timed with the engine's hand-off constraints, and every path of the flat design is
searched (section F9). Runs F0 to F8 read the project's own top constraints.

F0: views without a clock tree
------------------------------

The first flat run missed setup by 739 ps and hold by 205 ps. The slice views had been written while the
constraints still saw an ideal clock, so their clock tree path was 0 ps, and the top's tree clocked the
slices about 300 ps late. The views are now written with the built tree (insertion 332 to 382 ps at SS).
The next run missed by 528 ps on one kind of path: the last flop of a slice scan chain, through the
spine, to the top's ``scan_out`` port in functional mode. The top's scan ports are now gated by
``scan_en``, so in functional mode those ends are constant.

F1 and F2: budget versions 1 and 2
----------------------------------

F1 ran the slice built with budget version 1 and the top built on its views. Every slice port path was
within 20 ps of the slice's own slack, and all but one were better flat than alone. The worst flat port
paths were +44.2 ps setup at SS and +39.2 ps hold (shift, FF).

Version 2 follows from F1. Records, ticks and resets reached the slice pins at least 185 ps inside their
650 ps budget on every instance, and credits 275 ps inside theirs, so version 2 gives them 520 ps and
430 ps, keeping 50 ps of that in hand. Events came up to 3.4 ps later than the slice alone assumed, so
their budget grows from 500 ps to 510 ps. The transmit stream kept at least 23 ps and the scan ports far
more, and they stay. Both versions stand in ``constraints/bfd_slice.sdc`` (``SLICE_BUDGET=1`` selects the
first); the flow and sign-off use version 2. F2 rebuilt both levels with version 2.

The table gives, per instance, the least margin of flat slack over the slice's own slack at any port group
(positive: flat is better), in ps:

============ ========= ========= ========= ========= ========= ========= ========= =========
Instance     F1 func SS          F1 func FF          F2 func SS          F2 func FF
------------ ------------------- ------------------- ------------------- -------------------
\            setup     hold      setup     hold      setup     hold      setup     hold
============ ========= ========= ========= ========= ========= ========= ========= =========
g_slice[0]   +74.4     +90.5     +281.1    +36.0     +13.0     +116.3    +250.6    +62.1
g_slice[1]   +38.4     +91.9     +263.8    +35.8     +7.2      +99.4     +245.6    +40.1
g_slice[2]   +31.9     +107.6    +252.4    +53.5     +47.4     +76.6     +271.6    +37.0
g_slice[3]   -3.4      +93.5     +247.9    +47.0     +72.2     +54.3     +287.3    +27.4
g_slice[4]   +115.9    +97.0     +253.3    +44.0     +49.4     +61.5     +251.9    +34.8
g_slice[5]   +71.7     +89.2     +233.3    +32.8     +50.5     +47.4     +261.6    +27.4
============ ========= ========= ========= ========= ========= ========= ========= =========

In shift mode the least margins were +73.0 to +553.9 ps (setup, SS) and +8.0 to +116.3 ps (hold) in F2.
The worst flat slack of any path in F2 was +24.4 ps setup (SS, inside a slice) and +12.4 ps hold (FF).
Clock arrivals at the two ends of the worst port paths differed by -18.2 to +24.9 ps.

F1 and F2 were run before the slice chains' scan gating moved from the stitch into the top's RTL. The
scan port group has no flat figure in functional mode, since the gates hold those paths constant.

F3: the signed-off layouts
--------------------------

F3 timed the slice of sign-off run R2 and the top of run R4 (commit ``ab2c805``). Every slice port path was
within 20 ps of the slice's own slack. The least margins per instance were +3.6 to +60.4 ps (setup, func
SS), +17.2 to +64.5 ps (hold, func SS), +21.2 to +30.8 ps (hold, func FF) and -12.3 ps at worst (setup,
shift SS, ``g_slice[1]``). The worst flat slack of any path was +22.9 ps setup (SS) and +10.6 ps hold
(FF), and the clock arrivals at the two ends of the worst port paths differed by -46.2 to +44.7 ps.

F4: the layouts after the receive change
----------------------------------------

F4 timed the slice of sign-off run R5 and the top of run R6 (RTL of commit ``2988431``, the 40.50 um
spine and the hold repair of ``runs/hold.rst``). Every slice port path was within 20 ps of the slice's own
slack. The flat slack less the slice's own slack per port group ranged over the instances from +54.5 ps
(setup, func SS, ``g_slice[5]`` transmit) and +19.6 ps (hold, func SS, ``g_slice[3]`` credit) to -2.6 ps
at worst (hold, func FF, ``g_slice[3]`` credit: 36.5 ps flat against 39.1 ps alone). The worst flat slack
of any path was +27.2 ps setup (SS) and +5.5 ps hold (FF), both inside a slice, and the clock arrivals at
the two ends of the port paths differed by -50.3 to +55.1 ps. ``make flat-timing`` printed::

   flat: every slice port path within 20 ps of the slice's own slack

The slice's own worst setup path in R5 is the ``evs_ready`` input into the event FIFO, +5.6 ps against
its 510 ps budget. In the engine that pin is driven by the column's event stage and the same path has
+283 ps or more on every instance.

F8: the eight-slice engine
--------------------------

F8 timed the slice of R5 with the eight-slice top of layout O8-2 (commit ``6d878ba``, run record
*Eight-slice outline, spine, clock and chains*), all eight instances, both modes at SS and FF, with
``make TOP_CONFIG=bfd_top8 flat-timing``. ``make TOP_CONFIG=bfd_top8 flat-timing-budget1`` compares the
same flat runs with the slice alone under budget version 1. Both printed::

   flat: every slice port path within 20 ps of the slice's own slack

For each instance and port group, the least margin of flat slack over the slice's own slack, over setup
and hold, both modes and both corners (ps):

.. list-table::
   :header-rows: 1

   * - Instance
     - record v2 / v1
     - credit v2 / v1
     - transmit
     - event
     - scan
   * - ``g_slice[0]``
     - +42.4 / +156.3
     - +77.9 / +140.0
     - +38.5
     - +36.2
     - +61.4
   * - ``g_slice[1]``
     - +37.1 / +161.8
     - +100.4 / +114.3
     - +24.2
     - +31.9
     - +53.7
   * - ``g_slice[2]``
     - +41.3 / +41.3
     - +31.6 / +31.6
     - +36.1
     - +45.3
     - +43.9
   * - ``g_slice[3]``
     - +43.0 / +43.0
     - +25.2 / +25.2
     - +28.5
     - +30.4
     - +45.6
   * - ``g_slice[4]``
     - +38.1 / +38.1
     - +35.8 / +35.8
     - +25.2
     - +33.4
     - +39.2
   * - ``g_slice[5]``
     - +38.6 / +38.6
     - +39.5 / +39.5
     - +24.5
     - +25.9
     - +57.5
   * - ``g_slice[6]``
     - +64.7 / +125.1
     - +110.8 / +125.6
     - +42.9
     - +49.6
     - +47.1
   * - ``g_slice[7]``
     - +65.1 / +129.6
     - +26.0 / +170.7
     - +42.6
     - +43.4
     - +49.4

The two versions differ only in the record and credit budgets. Every slice port path is flat at least
24.2 ps better than the slice alone (transmit of ``g_slice[1]``, hold at FF), so no instance is worse than
the slice's own slack. The clock arrivals at the two ends of the worst port paths differ by -96.2 to
+116.4 ps in functional mode, inside the slices' own margins. On the layout before the clock change
(O8-0) the credit outputs of ``g_slice[2]`` had read 42.6 ps worse on hold.

The worst flat slack of any path is -22.05 ps setup at SS, from ``rx_tdata[92]`` into
``u_rx_parse.beat_data[92]``, and -4.99 ps hold at SS on ``evt_data[13]`` (-14.61 ps hold at FF). These
are the engine's own port paths, whose budgets count from the mean clock arrival of the registers being
timed. In the flat design that mean takes in the slices' 86,056 registers and falls on a slice register
at 952 ps, about 37 ps later than the engine's own registers' mean, so every input path loses that much on
setup and every output path on hold against the engine timed alone. The engine's own sign-off, which times
its ports against its own registers with each slice by its view, meets them. A search of every failing
end in functional mode found only these port paths: 31 setup ends at SS (``beat_data``, ``beat_keep`` and
``ready_q`` of ``u_rx_parse``), and 2 and 9 hold ends (``evt_data``) at SS and FF. No slice port path and no
path inside a slice misses there. Shift mode was not searched in this way.


F9: flat timing against the hand-off reference
----------------------------------------------

F9 timed the release 1.1 layouts, the slice of R5 with the six-slice engine of R6 and with the eight-slice
engine of O8-2, in both modes at SS and FF, with ``make flat-timing`` and ``make flat-timing-budget1``,
each also with ``TOP_CONFIG=bfd_top8``. Run with the old reference, it gives the figures of F4 and F8
again, within 0.1 ps.

Cause. The engine's port budgets count from the clock pin of one register (``-reference_pin``).
``constraints/bfd_top.sdc`` picks the register nearest the mean clock arrival of every register in the
session. When the engine is timed alone with each slice by its view, as in its sign-off and when
``make handoff`` writes its SDC, those are the engine's own registers. In the flat session the mean also
takes in the slices' registers. At eight slices it then falls on
``g_slice[2].u_slice/u_cfg.g_profile[10].entry[70]``, a slice register behind a clock gate, whose late
clock arrival at SS is 952.2 ps, against 891.5 ps at ``u_rx_parse.beat_data[36]``, the register that the
hand-off SDC ``bfd_top8_func.sdc`` names. Each of the 31 input ends of F8 therefore lost 60.7 ps of setup.
The hold of ``evt_data[13]`` lost as much, and 32.7 ps more, because the slice register shares less of the
clock tree with the launching register and earns less reconvergence credit. The budgets are a contract
with chip integration, which times the engine against the hand-off SDC, so F8 timed the engine's ports
against a reference that the handed-off engine does not have.

Method. The flat session reads the engine's hand-off SDC of its mode,
``build/handoff/<config>/<config>_<mode>.sdc``, which the hand-off rules write and check, in place of
``constraints/bfd_top.sdc``, and each flat result depends on that file. The session fails on any warning
or error from reading it. It also derates the slices' SRAMs by 10%, as the slice's own constraints do,
because the engine's constraints never see them. It prints the reference and two means of the clock
arrival, each midway between early and late, over the engine's own registers and over all registers
(without the SRAMs). For the eight-slice engine at SS:

.. code-block:: text

   flat: reference u_rx_parse.beat_data[36]$_DFF_P_/CLK at 835.7 ps, mean of the engine's own 8813 registers 836.0 ps, of all 94869 registers 887.3 ps

.. list-table:: Reference of the engine's port budgets in the flat session (F9), clock arrival in ps
   :header-rows: 1

   * - Engine, corner
     - Hand-off reference
     - Arrival
     - Mean, engine's own registers
     - Mean, all registers
     - Old reference (project's constraints), arrival
   * - six slices, SS
     - ``u_tx_merge.g_column[1].u_node.skid_beat[255]``
     - 687.5
     - 687.4 (7,593)
     - 683.0 (72,135)
     - ``u_rec_bank.main_item[179]``, 682.9
   * - six slices, FF
     - the same
     - 392.8
     - 393.3
     - 388.7
     - ``g_slice[0].u_slice/u_tx_build.u_queue.g_entry[1].value[47]``, 388.7
   * - eight slices, SS
     - ``u_rx_parse.beat_data[36]``
     - 835.7
     - 836.0 (8,813)
     - 887.3 (94,869)
     - ``g_slice[2].u_slice/u_cfg.g_profile[10].entry[70]``, 887.2
   * - eight slices, FF
     - the same
     - 473.9
     - 473.6
     - 503.3
     - ``g_slice[3].u_slice/u_cfg.g_profile[9].entry[18]``, 503.3

Both modes of each engine name the same reference. The session then takes the worst setup and hold path of
each class below, and of the whole design. It fails when the design's worst path is worse than every
class, so no end goes unsearched.

.. list-table:: Classes of path in the flat design
   :header-rows: 1

   * - Class
     - Paths
     - Per instance
   * - Engine ports
     - from a top input or to a top output
     - no
   * - Slice ports
     - through a pin of the slice, by port group as before
     - yes
   * - Inside a slice
     - both ends inside one instance
     - yes
   * - Engine registers
     - both ends in the top's own logic, outside every slice
     - no
   * - Overall
     - every end of the design
     - no

Each end with negative slack is listed in ``flat-<mode>-<corner>_negative.tsv`` with the clock arrivals at
its two ends and at the reference, and the worst of each check is reported in full in the session's log.
``scripts/flat_table.py`` fails on any negative slack in any class, on a missing class or instance, a line
that it cannot read and a missing file, as well as on the 20 ps rule of the slice ports.
``make flat-timing-fails``, which CI runs, shows each refusal on a case file in ``tests/cases/``, among them
a file with one negative end. ``make FLAT_REFERENCE=flat_mean flat-timing`` times the same layouts with the
old reference, into ``build/flow/flat/<config>_flat_mean/``.

Results. Every class of both engines has positive slack in both modes and at both corners, so no end is
left to fix in the layout. Both ``flat-timing`` and ``flat-timing-budget1`` printed, for each engine::

   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 8 instances, in 4 cases of mode and corner

(with 6 instances for the six-slice engine). With the old reference, ``make TOP_CONFIG=bfd_top8
FLAT_REFERENCE=flat_mean flat-timing`` failed on the engine's ports, as F8 had found them. It listed
the same 31 setup ends and 2 and 9 hold ends in functional mode as F8, and in shift mode, which F8 did not
search, 17 hold ends at SS and 41 at FF. The table gives the old and new slack of every one, grouped by
register bus. Each new figure is the worst path between the same start and end in the F9 session.

.. list-table:: Eight-slice engine, ends with negative slack under the old reference (F8, F9), slack in ps
   :header-rows: 1

   * - Ends
     - Mode, corner, check
     - Old reference
     - Hand-off reference
   * - ``rx_tdata`` into ``u_rx_parse.beat_data``, 28 ends
     - func, SS, setup
     - -22.05 to -0.32
     - +38.69 to +60.41
   * - ``rx_tkeep`` into ``u_rx_parse.beat_keep``, 2 ends
     - func, SS, setup
     - -1.17 and -0.57
     - +59.56 and +60.16
   * - ``rx_tvalid`` into ``u_rx_parse.ready_q``
     - func, SS, setup
     - -8.70
     - +52.03
   * - ``u_evt_queue.evt_data`` to ``evt_data``, 2 ends
     - func and shift, SS, hold
     - -4.99 and -3.36
     - +88.41 and +90.04
   * - ``u_evt_queue.evt_data`` to ``evt_data``, 9 ends
     - func and shift, FF, hold
     - -14.61 to -1.01
     - +37.09 to +50.69
   * - ``g_slice[7].g_scan_ends.scan_tail_q`` to ``scan_out``, 15 ends
     - shift, SS, hold
     - -16.13 to -0.52
     - +44.61 to +60.22
   * - ``g_slice[7].g_scan_ends.scan_tail_q`` to ``scan_out``, 19 ends
     - shift, FF, hold
     - -16.03 to -7.54
     - +17.51 to +26.00
   * - ``g_slice[6].g_scan_ends.scan_tail_q`` to ``scan_out``, 13 ends
     - shift, FF, hold
     - -4.82 to -1.37
     - +28.72 to +32.17

The worst setup end under the old reference, from the session's full report (late clock arrivals)::

   952.19 ^ g_slice[2].u_slice/u_cfg.g_profile[10].entry[70]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   500.00 1452.19 v input external delay
          1753.94   data arrival time
          1731.90   data required time
           -22.05   slack (VIOLATED)

and the same path against the hand-off reference::

   891.45 ^ u_rx_parse.beat_data[36]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   500.00 1391.45 v input external delay
          1693.21   data arrival time
          1731.90   data required time
            38.69   slack (MET)

At six slices the old reference lay 4.6 ps (SS) and 4.1 ps (FF) earlier than the hand-off reference, so it
had flattered setup and cost hold at the engine's inputs, and F4 missed nothing. The slice's
scan pins, which the top's scan ports reach in shift mode, move with the reference too.

.. list-table:: Worst slack of the engine's own classes, both modes and corners (F9), ps
   :header-rows: 1

   * - Engine, class
     - Setup, old reference
     - Setup
     - Hold, old reference
     - Hold
   * - six slices, engine ports
     - +27.19
     - +22.39 (``rx_tvalid`` into ``u_rx_parse.ready_q``, func SS)
     - +7.38
     - +13.51 (``rx_tdata[76]`` into ``u_rx_parse.beat_data[76]``, FF)
   * - six slices, engine registers
     - +87.65
     - +87.65 (func SS)
     - +5.47
     - +5.47 (``u_tx_merge.u_out.chain_head[87]``, FF)
   * - six slices, overall
     - +27.19
     - +22.39
     - +5.46
     - +5.46 (inside a slice, FF)
   * - eight slices, engine ports
     - -22.05
     - +38.69 (``rx_tdata[92]`` into ``u_rx_parse.beat_data[92]``, func SS)
     - -16.13
     - +4.74 (``scan_in[113]`` into ``g_slice[5].g_scan_ends.scan_head_q[18]``, shift FF)
   * - eight slices, engine registers
     - +85.57
     - +85.57 (func SS)
     - +5.31
     - +5.31 (``u_tx_merge.u_out.chain_skid[274]``, FF)
   * - eight slices, overall
     - -22.05
     - +38.69
     - -16.13
     - +4.74

The sessions that wrote the hand-off SDCs, with the slices by their views, report the same worst slack
(+22.39 and +38.69 ps setup at SS, +4.74 ps hold at FF in shift mode at eight slices), so the flat session
now times the engine's ports as they are handed off. F4 gave its worst setup, +27.2 ps, as inside a slice.
It is the engine's ``rx_tvalid`` input, and the worst inside a slice is +42.13 ps.

The tables below give every class per instance. The slice port margin is the least of flat slack less the
slice's own slack over the port groups, setup and hold, both modes and both corners, against budget version
2 and version 1. The record and credit groups are the only ones that the versions change. At eight slices
every group's margin is that of F8 within 0.1 ps, and at six slices the least, -2.6 ps on the credit hold
of ``g_slice[3]``, is that of F4.

.. list-table:: Eight-slice engine per instance (F9), ps
   :header-rows: 1

   * - Instance
     - Slice ports, setup / hold
     - Slice ports, least margin v2 / v1
     - Record margin v2 / v1
     - Credit margin v2 / v1
     - Inside, setup / hold
   * - ``g_slice[0]``
     - +94.14 / +59.41
     - +36.2 / +36.2
     - +42.4 / +156.3
     - +77.9 / +139.9
     - +42.13 / +5.46
   * - ``g_slice[1]``
     - +78.06 / +47.97
     - +24.2 / +24.2
     - +37.1 / +161.8
     - +100.4 / +114.3
     - +42.13 / +5.46
   * - ``g_slice[2]``
     - +121.37 / +53.10
     - +31.6 / +31.6
     - +41.3 / +41.3
     - +31.6 / +31.6
     - +42.13 / +5.46
   * - ``g_slice[3]``
     - +139.98 / +52.33
     - +25.2 / +25.2
     - +43.0 / +43.0
     - +25.2 / +25.2
     - +42.13 / +5.46
   * - ``g_slice[4]``
     - +117.37 / +49.02
     - +25.3 / +25.3
     - +38.1 / +38.1
     - +35.8 / +35.8
     - +42.13 / +5.46
   * - ``g_slice[5]``
     - +124.04 / +48.32
     - +24.6 / +24.6
     - +38.7 / +38.7
     - +39.5 / +39.5
     - +42.13 / +5.46
   * - ``g_slice[6]``
     - +98.83 / +60.06
     - +42.9 / +42.9
     - +64.6 / +125.1
     - +110.8 / +125.6
     - +42.13 / +5.46
   * - ``g_slice[7]``
     - +98.19 / +62.38
     - +26.0 / +42.6
     - +65.1 / +129.6
     - +26.0 / +170.6
     - +42.13 / +5.46

.. list-table:: Six-slice engine per instance (F9), ps
   :header-rows: 1

   * - Instance
     - Slice ports, setup / hold
     - Slice ports, least margin v2 / v1
     - Record margin v2 / v1
     - Credit margin v2 / v1
     - Inside, setup / hold
   * - ``g_slice[0]``
     - +126.69 / +26.71
     - +2.9 / +2.9
     - +89.1 / +157.9
     - +101.6 / +101.6
     - +42.13 / +5.46
   * - ``g_slice[1]``
     - +142.90 / +24.61
     - +0.8 / +0.8
     - +84.9 / +159.9
     - +74.4 / +74.4
     - +42.13 / +5.46
   * - ``g_slice[2]``
     - +158.93 / +21.95
     - -1.8 / -1.8
     - +76.6 / +76.6
     - -0.4 / -0.4
     - +42.13 / +5.46
   * - ``g_slice[3]``
     - +167.59 / +23.87
     - -2.6 / -2.6
     - +75.5 / +75.5
     - -2.6 / -2.6
     - +42.13 / +5.46
   * - ``g_slice[4]``
     - +92.06 / +25.69
     - +1.9 / +1.9
     - +80.1 / +144.3
     - +76.6 / +76.6
     - +42.13 / +5.46
   * - ``g_slice[5]``
     - +86.87 / +27.31
     - +4.1 / +4.1
     - +81.9 / +146.7
     - +97.6 / +97.6
     - +42.13 / +5.46

In every instance the worst slice port setup is on the transmit stream (func SS), and the worst hold is at
FF. Inside a slice the
worst paths are the same in every instance (+42.13 ps setup at SS into ``u_tx_build.u_sum.inner_sum[20]``,
+5.46 ps hold at FF into ``u_state_port.r4_data[167]``), since each instance sees the same parasitics and
its clock pin moves both ends alike. The paths through the slices' SRAMs keep at least +48.61 ps setup
(SS) and +43.37 ps hold (FF) with the 10% derate, in both engines. These figures rest on the SRAMs'
typical-only view *(estimate)*.

A flat session took 10 s (six slices) to 14 s (eight) with 8 threads. ``make flat-timing`` took 46 to 58 s
(six slices) and 50 to 55 s (eight) in two runs each, with the four sessions of the slice alone, and writing
and checking the hand-off SDCs of both modes took 21 s and 15 s.

Not checked in F9:

* the typical corner, and checks other than setup and hold (slew, capacitance, pulse width)
* parasitics from a fresh extraction, because the flat sessions read the flow's SPEF of each level
* the rest of ``make handoff``. Only the hand-off SDCs of both engines and the slice's Liberty views that
  they need were written from these layouts.
* the whole of ``make ci``. Of its checks only ``make flat-timing-fails`` was run.

F10: the release 1.2 layouts
----------------------------

F10 ran F9's method on the layouts of release 1.2 (the slice of R10, the engines of R11 and R12): ``make
handoff``, ``make flat-timing`` and ``make flat-timing-budget1``, each for both engines. The slice's netlist,
routing and parasitics are release 1.1's, and every figure below equals F9's. Both tables passed at both
engines:

.. code-block:: text

   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 8 instances, in 4 cases of mode and corner
   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 6 instances, in 4 cases of mode and corner

.. list-table:: Worst slack by class over both modes and corners (F10), ps
   :header-rows: 1

   * - Class
     - Eight slices, setup / hold
     - Six slices, setup / hold
   * - Engine ports
     - +38.69 / +4.74
     - +22.39 / +13.51
   * - Engine registers
     - +85.57 / +5.31
     - +87.65 / +5.47
   * - Inside each slice
     - +42.13 / +5.46
     - +42.13 / +5.46
   * - Least slice port margin over the slice alone
     - +24.2 (``g_slice[1]`` transmit)
     - -2.6 (``g_slice[3]`` credit, hold FF)

The least margin per instance is the same under budget version 1. Not checked in F10: as in F9.

F11: the release 1.3 layouts
----------------------------

F11 ran F9's method on the layouts of release 1.3 (the slice of R16, the engines of R17 and R18): ``make
flat-timing`` and ``make flat-timing-budget1`` with ``TOP_CONFIG=bfd_top8`` and ``bfd_top``. A first pass
on layouts whose top global placement did not repair failed the 20 ps rule at six slices: the end
columns' records arrived 30.0 to 41.9 ps later than the slice's budget, behind chains of small slew
buffers on the record bank's nets (run record *Area by unit*, section Attempts A1 to A3). With the
placer's repair at six slices, and without it at eight, where it had made ``g_slice[1]`` and
``g_slice[7]`` return their credits 54.9 and 33.3 ps late, both tables pass on the released layouts:

.. code-block:: text

   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 8 instances, in 4 cases of mode and corner
   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 6 instances, in 4 cases of mode and corner

.. list-table:: Worst slack by class over both modes and corners (F11), ps
   :header-rows: 1

   * - Class
     - Eight slices, setup / hold
     - Six slices, setup / hold
   * - Engine ports
     - +12.77 (``rx_tkeep`` into ``u_rx_parse.beat_keep[24]``, SS) / +20.22 (FF)
     - +15.94 (into ``u_rx_parse.ready_q``, SS) / +27.26 (FF)
   * - Engine registers
     - +45.81 / +5.33
     - +29.22 / +5.22
   * - Inside each slice
     - +31.34 / +6.70
     - +31.31 / +6.76
   * - Least slice port margin over the slice alone, v2
     - -15.3 (``g_slice[5]`` transmit, hold SS)
     - -18.3 (``g_slice[1]`` record, setup SS)

The worst hold at FF is +5.33 ps at eight slices and +5.22 ps at six, both on the engine's own
registers, against F10's +4.74 and +5.46 ps. The per-instance tables, over both modes and corners:

.. list-table:: Eight-slice engine per instance (F11), ps
   :header-rows: 1

   * - Instance
     - Slice ports, setup / hold
     - Slice ports, least margin v2 / v1
     - Record margin v2 / v1
     - Credit margin v2 / v1
     - Inside, setup / hold
   * - ``g_slice[0]``
     - +91.03 / +47.86
     - +4.6 / +34.3
     - +4.6 / +121.9
     - +23.1 / +142.9
     - +31.34 / +6.70
   * - ``g_slice[1]``
     - +121.16 / +35.47
     - +1.3 / +20.5
     - +1.3 / +114.8
     - +105.8 / +105.8
     - +31.34 / +6.70
   * - ``g_slice[2]``
     - +104.63 / +16.68
     - -0.3 / -0.3
     - +14.2 / +14.2
     - +17.3 / +17.3
     - +31.34 / +6.70
   * - ``g_slice[3]``
     - +103.35 / +34.63
     - +19.7 / +19.7
     - +26.1 / +26.1
     - +23.6 / +23.6
     - +31.34 / +6.70
   * - ``g_slice[4]``
     - +102.03 / +8.70
     - -8.3 / -8.3
     - +3.2 / +3.2
     - +44.6 / +44.6
     - +31.34 / +6.70
   * - ``g_slice[5]``
     - +106.07 / +23.19
     - -15.3 / -15.3
     - +15.5 / +15.5
     - +26.6 / +26.6
     - +31.34 / +6.70
   * - ``g_slice[6]``
     - +116.58 / +13.99
     - -6.1 / -6.1
     - +62.0 / +95.6
     - +25.2 / +157.2
     - +31.34 / +6.70
   * - ``g_slice[7]``
     - +122.73 / +20.87
     - +0.8 / +0.8
     - +55.0 / +73.1
     - +28.3 / +137.5
     - +31.34 / +6.70

.. list-table:: Six-slice engine per instance (F11), ps
   :header-rows: 1

   * - Instance
     - Slice ports, setup / hold
     - Slice ports, least margin v2 / v1
     - Record margin v2 / v1
     - Credit margin v2 / v1
     - Inside, setup / hold
   * - ``g_slice[0]``
     - +58.37 / +42.48
     - -13.7 / +18.2
     - -13.7 / +116.3
     - +64.4 / +64.4
     - +31.31 / +6.76
   * - ``g_slice[1]``
     - +91.55 / +34.30
     - -18.3 / +19.3
     - -18.3 / +111.7
     - +48.7 / +48.7
     - +31.31 / +6.76
   * - ``g_slice[2]``
     - +128.24 / +46.23
     - +1.7 / +1.7
     - +49.1 / +49.1
     - +1.7 / +1.7
     - +31.31 / +6.76
   * - ``g_slice[3]``
     - +82.28 / +50.09
     - -1.7 / -1.7
     - +46.7 / +46.7
     - -1.7 / -1.7
     - +31.31 / +6.76
   * - ``g_slice[4]``
     - +186.68 / +31.90
     - +23.9 / +23.9
     - +32.4 / +141.5
     - +88.2 / +88.2
     - +31.31 / +6.76
   * - ``g_slice[5]``
     - +178.96 / +30.88
     - +22.8 / +22.8
     - +34.7 / +119.2
     - +97.3 / +97.3
     - +31.31 / +6.76

Under budget version 1 the record and credit margins of the slices nearest the bank are the same, and
those of the far slices are larger. Not checked in F11: as in F9, and the TT corner.

F12 and F13: the release 1.4 base and the change
------------------------------------------------

F12 ran F11's method on the base layouts of release 1.4 (the slice of R22, the engines of R23 and R24),
and F13 on the engines after the change (the changed slice of R25 in each engine's base layout, ``make
eco-flat-timing``). At six slices both tables pass in both runs; at eight slices both runs have no
negative slack, but three slice port paths miss the 20 ps rule under budget version 2, and one of them,
``g_slice[2]``'s event hold, also under version 1:

.. code-block:: text

   F12 bfd_top8, version 2:
   FAIL g_slice[0].u_slice credit func ss setup: 31.4 ps worse flat than alone
   FAIL g_slice[2].u_slice event func ss hold: 23.6 ps worse flat than alone
   FAIL g_slice[6].u_slice credit func ss setup: 27.8 ps worse flat than alone
   FAIL g_slice[2].u_slice event shift ss hold: 23.6 ps worse flat than alone
   F13 bfd_top8, version 2:
   FAIL g_slice[0].u_slice credit func ss setup: 32.1 ps worse flat than alone
   FAIL g_slice[2].u_slice event func ss hold: 24.4 ps worse flat than alone
   FAIL g_slice[6].u_slice credit func ss setup: 28.5 ps worse flat than alone
   FAIL g_slice[2].u_slice event shift ss hold: 24.4 ps worse flat than alone

The cause was not traced. The base differs from release 1.3's layouts, which met the rule (F11), by the
spare clusters, among them one in each record bank fence, where the credit registers stand. The changed
slice moves the eight-slice figures by under 1 ps and the six-slice ones by under 0.1 ps.

.. list-table:: Worst slack by class over both modes and corners, ps
   :header-rows: 1

   * - Class
     - F12, eight / six slices, setup and hold
     - F13, eight / six slices, setup and hold
   * - Engine ports
     - +7.24 and +21.53 / +30.80 and +22.92
     - +7.24 and +21.53 / +30.80 and +22.92
   * - Engine registers
     - +57.73 and +5.39 / +78.17 and +6.74
     - +57.73 and +5.39 / +78.17 and +6.74
   * - Every path
     - +7.24 and +5.39 / +17.26 and +5.76
     - +7.24 and +5.39 / +17.25 and +5.77

The worst hold at FF over every path is +5.39 ps at eight slices and +5.77 ps at six in F13 (F12:
+5.39 and +5.76 ps; F11: +5.33 and +5.22 ps). Per instance, the margin of each port group over the slice
alone, the least over both modes and corners (F13):

.. code-block:: text

   bfd_top8, version 2
   instance | record margin | credit margin | transmit margin | event margin | scan margin
   g_slice[0].u_slice | +72.6 | -32.1 | +17.3 | +8.8 | +6.5
   g_slice[1].u_slice | +68.0 | +63.1 | +5.1 | -0.7 | +24.4
   g_slice[2].u_slice | +3.5 | +22.4 | +8.4 | -24.4 | +5.3
   g_slice[3].u_slice | +7.9 | +31.8 | +11.3 | -11.4 | +5.2
   g_slice[4].u_slice | +11.9 | +36.7 | -2.5 | +17.4 | +6.0
   g_slice[5].u_slice | +9.7 | +56.8 | +6.1 | -4.9 | +2.8
   g_slice[6].u_slice | +103.7 | -28.5 | +10.0 | +6.4 | +2.2
   g_slice[7].u_slice | +53.6 | +28.4 | +7.2 | +1.5 | +3.6
   bfd_top8, version 1
   instance | record margin | credit margin | transmit margin | event margin | scan margin
   g_slice[0].u_slice | +118.2 | +163.0 | +17.3 | +8.8 | +6.5
   g_slice[1].u_slice | +115.1 | +123.1 | +5.1 | -0.7 | +24.4
   g_slice[2].u_slice | +3.5 | +22.4 | +8.4 | -24.4 | +5.3
   g_slice[3].u_slice | +7.9 | +31.8 | +11.3 | -11.4 | +5.2
   g_slice[4].u_slice | +11.9 | +36.7 | -2.5 | +17.4 | +6.0
   g_slice[5].u_slice | +9.7 | +56.8 | +6.1 | -4.9 | +2.8
   g_slice[6].u_slice | +103.7 | +182.8 | +10.0 | +6.4 | +2.2
   g_slice[7].u_slice | +53.6 | +153.7 | +7.2 | +1.5 | +3.6
   bfd_top, version 2
   instance | record margin | credit margin | transmit margin | event margin | scan margin
   g_slice[0].u_slice | +36.6 | +86.4 | +29.5 | +33.6 | +89.8
   g_slice[1].u_slice | +33.4 | +108.8 | +20.9 | +29.7 | +96.4
   g_slice[2].u_slice | +19.9 | +32.3 | +16.3 | +17.1 | +75.8
   g_slice[3].u_slice | +17.6 | +38.3 | +4.5 | +5.2 | +83.4
   g_slice[4].u_slice | +45.8 | +106.8 | -7.2 | +12.5 | +18.4
   g_slice[5].u_slice | +43.4 | +35.3 | -6.0 | +13.9 | +19.1
   bfd_top, version 1
   instance | record margin | credit margin | transmit margin | event margin | scan margin
   g_slice[0].u_slice | +127.9 | +86.4 | +29.5 | +33.6 | +89.8
   g_slice[1].u_slice | +126.5 | +108.8 | +20.9 | +29.7 | +96.4
   g_slice[2].u_slice | +19.9 | +32.3 | +16.3 | +17.1 | +75.8
   g_slice[3].u_slice | +17.6 | +38.3 | +4.5 | +5.2 | +83.4
   g_slice[4].u_slice | +104.2 | +113.8 | -7.2 | +12.5 | +18.4
   g_slice[5].u_slice | +104.2 | +156.0 | -6.0 | +13.9 | +19.1

F12's tables are within 1 ps of these.

F14: the layouts of commit ``84a0339``
--------------------------------------

F14 ran F11's method, ``make flat-timing`` with ``TOP_CONFIG=bfd_top`` and ``bfd_top8``, on the layouts
of commit ``84a0339``. They lay out every level again from ``rtl/``, with the cause 4 change and the RTL
repairs of this release built in, so the slice and both engines are new layouts. They were superseded
before release by the layouts of commit ``ec66ca5`` (F15). Both tables pass at both engines:

.. code-block:: text

   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 6 instances, in 4 cases of mode and corner
   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 8 instances, in 4 cases of mode and corner

The three eight-slice misses of F12 and F13 are gone. The credit margins of ``g_slice[0]`` and
``g_slice[6]`` are +53.7 and +25.2 ps (F13: -32.1 and -28.5 ps), and the event margin of ``g_slice[2]``
is +18.1 ps (F13: -24.4 ps). No slice port path in either engine is worse flat than the slice alone.
Every level was laid out again, so the change has no single cause, and none was traced.

.. code-block:: text

   bfd_top8, version 2
   instance | record margin | credit margin | transmit margin | event margin | scan margin
   g_slice[0].u_slice | +42.8 | +53.7 | +19.7 | +20.2 | +34.8
   g_slice[2].u_slice | +5.2 | +34.5 | +30.9 | +18.1 | +7.2
   g_slice[6].u_slice | +59.5 | +25.2 | +25.1 | +14.9 | +21.7
   bfd_top, version 2
   g_slice[4].u_slice | +54.3 | +85.8 | +40.3 | +15.6 | +11.9
   g_slice[5].u_slice | +49.8 | +30.6 | +29.7 | +13.1 | +7.9

.. list-table:: Worst slack by class over both modes and corners, ps
   :header-rows: 1

   * - Class
     - F13, eight / six slices, setup and hold
     - F14, eight / six slices, setup and hold
   * - Engine ports
     - +7.24 and +21.53 / +30.80 and +22.92
     - +5.01 and +21.09 / +24.97 and +25.23
   * - Engine registers
     - +57.73 and +5.39 / +78.17 and +6.74
     - +92.83 and +5.18 / +96.98 and +5.11
   * - Every path
     - +7.24 and +5.39 / +17.25 and +5.77
     - +5.01 and +5.09 / +24.67 and +5.11
   * - Least slice port margin over the slice alone
     - -32.1 / -7.2
     - +5.2 / +7.9

The worst setup at eight slices is on the engine's ports, +5.01 ps at SS from the receive stream into
``u_rx_parse.completed_q[0]``, the figure that the hand-off session writing ``bfd_top8_func.sdc`` also
reads. The worst hold at FF is +5.09 ps at eight slices, on the scan input of a slice register, and +5.11 ps at
six, on the scan input of a spine bank register and inside every slice. The slice alone reads -4.06 ps of setup at its scan group in functional mode at SS, a
path that the six-slice engine holds constant and that the eight-slice engine's chain-end registers reach
with +462.2 ps flat. The table script compares against that figure and does not check it.

Not run in F14: ``make flat-timing-budget1`` (budget version 1), and the rest as in F11.

F15: the released layouts of commit ``ec66ca5``
-----------------------------------------------

F15 ran F11's method, ``make flat-timing`` with ``TOP_CONFIG=bfd_top`` and ``bfd_top8``, on the released
layouts of commit ``ec66ca5``. The slice is the layout of the 210.708 x 142.56 um outline (commit
``f1145e1``), and ``ec66ca5`` changes only the top flow, which now chooses the port budgets' reference
register after the wires are estimated or extracted. Before that change the first eight-slice layout with
the wider slice failed sign-off's setup by 14 ps on ``rx_tdata[202]``, because its reference register sat
80 ps from sign-off's and the hold cells put in for that cost setup. The hand-off session that writes
each engine's functional SDC reads the same worst setup as the flat sessions:

.. code-block:: text

   handoff: bfd_top_func.sdc ss setup 14.69 ps, hold 19.00 ps
   flat: reference u_tx_merge.g_column[0].u_node.skid_beat[207]$_DFFE_PP_/CLK at 620.9 ps, mean of the engine's own 7347 registers 621.1 ps, of all 65295 registers 643.4 ps
   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 6 instances, in 4 cases of mode and corner
   handoff: bfd_top8_func.sdc ss setup 9.08 ps, hold 16.84 ps
   flat: reference u_rx_parse.queue[174]$_DFFE_PP_/CLK at 735.6 ps, mean of the engine's own 8582 registers 737.1 ps, of all 85846 registers 841.8 ps
   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 8 instances, in 4 cases of mode and corner

Both tables pass at both engines. At six slices every slice port path is at least as good flat as alone,
with a least margin of +7.1 ps, the credit hold of ``g_slice[2]`` at FF (F14: +7.9 ps). At eight slices
seven figures fall below zero, at ``g_slice[1]``, ``g_slice[6]`` and ``g_slice[7]``, the least -13.4 ps
at the event hold of ``g_slice[6]`` at FF (F14: +5.2 ps, F13: -32.1 ps). All of them are within the 20 ps
rule. Every level was laid out again on the wider slice, so the change against F14 has no single cause,
and none was traced.

.. code-block:: text

   bfd_top8, version 2
   instance | record margin | credit margin | transmit margin | event margin | scan margin
   g_slice[0].u_slice | +98.5 | +65.0 | +6.5 | +3.5 | +0.5
   g_slice[1].u_slice | +96.4 | +92.7 | -11.1 | -12.3 | +2.1
   g_slice[2].u_slice | +6.1 | +49.6 | +3.8 | +2.6 | +6.1
   g_slice[6].u_slice | +72.5 | -1.5 | +37.3 | -13.4 | -3.4
   g_slice[7].u_slice | +86.2 | +12.6 | +5.7 | -11.3 | -1.3
   bfd_top, version 2
   g_slice[2].u_slice | +50.3 | +7.1 | +46.1 | +37.9 | +95.5
   g_slice[3].u_slice | +56.8 | +13.9 | +44.8 | +19.9 | +117.0

.. list-table:: Worst slack by class over both modes and corners, ps
   :header-rows: 1

   * - Class
     - F13, eight / six slices, setup and hold
     - F14, eight / six slices, setup and hold
     - F15, eight / six slices, setup and hold
   * - Engine ports
     - +7.24 and +21.53 / +30.80 and +22.92
     - +5.01 and +21.09 / +24.97 and +25.23
     - +9.08 and +13.52 / +14.69 and +26.21
   * - Engine registers
     - +57.73 and +5.39 / +78.17 and +6.74
     - +92.83 and +5.18 / +96.98 and +5.11
     - +33.73 and +5.09 / +29.88 and +5.21
   * - Every path
     - +7.24 and +5.39 / +17.25 and +5.77
     - +5.01 and +5.09 / +24.67 and +5.11
     - +9.08 and +5.09 / +14.69 and +5.21
   * - Least slice port margin over the slice alone
     - -32.1 / -7.2
     - +5.2 / +7.9
     - -13.4 / +7.1

The worst setup at both engines is on the engine's ports at SS, +9.08 ps into
``u_tx_merge.u_out.main_beat[192]`` at eight slices and +14.69 ps into ``u_evt_queue.queue_count[3]`` at
six. The worst hold at FF is on the scan input of a spine register at both, +5.09 ps at
``u_tx_merge.g_column[2].u_node.skid_beat[152]`` and +5.21 ps at ``u_rec_bank.main_item[99]``. Inside the
slices the worst are +32.79 ps of setup at SS and +6.86 ps of hold at FF. The eight-slice engine's ports
keep +13.52 ps of hold at FF in shift mode, on ``scan_out[148]``, and +25.57 ps in functional mode. The
slice alone reads -3.80 ps of setup at its scan group in functional mode at SS (F14: -4.06 ps), a path
that the six-slice engine holds constant and that the eight-slice engine's chain-end registers reach with
+534.8 ps flat. The table script compares against that figure and does not check it.

Not run in F15: ``make flat-timing-budget1`` (budget version 1), and the rest as in F11.

F16: the released layouts of release 1.6
----------------------------------------

F16 ran F11's method, ``make flat-timing`` with ``TOP_CONFIG=bfd_top`` and ``bfd_top8``, on the released
layouts of release 1.6, every level from commit ``5c3a3e5``. The slice stands on its new outline of
215.082 x 144.72 um, every level was laid out again from the RTL of the command queue and the remote
notes, the six-slice grid takes 6 via columns into each slice's supply pins, and the top's ECO stage ends
with the router's repair on extracted wires. The hand-off sessions read the same worst setup as the flat
sessions:

.. code-block:: text

   handoff: bfd_top_func.sdc ss setup 28.31 ps, hold 23.70 ps
   flat: reference u_tx_merge.g_column[0].u_node.main_beat[7]$_DFFE_PP_/CLK at 613.4 ps, mean of the engine's own 8038 registers 614.0 ps, of all 69118 registers 616.6 ps
   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 6 instances, in 4 cases of mode and corner
   handoff: bfd_top8_func.sdc ss setup 18.53 ps, hold 41.85 ps
   flat: reference u_tx_merge.g_column[0].u_node.main_beat[113]$_DFFE_PP_/CLK at 757.3 ps, mean of the engine's own 9273 registers 757.3 ps, of all 90713 registers 817.9 ps
   flat: every slice port path within 20 ps of the slice's own slack
   flat: no negative slack in any class of 8 instances, in 4 cases of mode and corner

Both tables pass at both engines. At six slices every slice port path is at least as good flat as alone,
with a least margin of +8.4 ps, the scan hold of ``g_slice[5]`` at FF (F15: +7.1 ps). At eight slices one
figure falls below zero, the credit setup of ``g_slice[0]`` at SS, -12.8 ps, within the 20 ps rule (F15:
-13.4 ps at the event hold of ``g_slice[6]``). Every level was laid out again, so the change against F15
has no single cause, and none was traced.

.. code-block:: text

   bfd_top8, version 2
   instance | record margin | credit margin | transmit margin | event margin | scan margin
   g_slice[0].u_slice | +44.0 | -12.8 | +30.8 | +22.8 | +40.5
   g_slice[2].u_slice | +23.4 | +32.6 | +24.5 | +29.3 | +1.4
   g_slice[3].u_slice | +20.5 | +38.8 | +24.9 | +14.6 | +1.2
   bfd_top, version 2
   g_slice[4].u_slice | +16.5 | +62.9 | +50.0 | +43.1 | +8.5
   g_slice[5].u_slice | +20.8 | +100.6 | +46.4 | +40.3 | +8.4

.. list-table:: Worst slack by class over both modes and corners, ps
   :header-rows: 1

   * - Class
     - F15, eight / six slices, setup and hold
     - F16, eight / six slices, setup and hold
   * - Engine ports
     - +9.08 and +13.52 / +14.69 and +26.21
     - +18.53 and +24.96 / +48.12 and +16.45
   * - Engine registers
     - +33.73 and +5.09 / +29.88 and +5.21
     - +21.29 and +13.08 / +28.31 and +5.31
   * - Every path
     - +9.08 and +5.09 / +14.69 and +5.21
     - +18.53 and +5.44 / +28.31 and +5.31
   * - Least slice port margin over the slice alone
     - -13.4 / +7.1
     - -12.8 / +8.4

The worst setup is +18.53 ps at eight slices, on the engine's ports at SS into
``u_evt_queue.queue_ready``, and +28.31 ps at six, between the engine's own registers into
``u_rx_parse.queue[51]``. The worst hold at FF is +5.44 ps on the scan input of a slice register
(``g_slice[1]``, ``u_cfg.response_data[88]``) at eight slices and +5.31 ps on the scan input of a spine
register (``u_cfg_parse.cp_mac[46]``) at six. Earlier layouts of this release, superseded before it (the
slice on release 1.5's outline), had passed the same tables.
