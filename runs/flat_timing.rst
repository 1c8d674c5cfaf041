Flat timing of the engine (F0 to F4, F8)
========================================

``make flat-timing`` links the routed top and the routed slice as one hierarchy, reads the top's SPEF and
one copy of the slice's SPEF per instance (``read_spef -path``), and times every mode at SS and FF, one
corner a session. The slice alone is timed the same way with its own constraints. ``scripts/flat_table.py``
then compares, for each instance, port group (record, credit, transmit, event, scan), mode and corner, the
worst slack of the paths through the instance's pins with the slice's own slack at those ports, and fails
when one is more than 20 ps worse. It also gives the clock arrival at the registers at both ends of each
worst path. The parasitics come from the kit's extraction rules, which sign-off also uses for both corners.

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

