Syros-BFD integration notes
===========================

Syros-BFD is one hard block, ``bfd_top``, that you place in the router ASIC. It contains six copies of the
hardened session slice ``bfd_slice`` (instances ``g_slice[0].u_slice`` to ``g_slice[5].u_slice``) around a
dispatch spine, and serves 1,536 sessions. The kit is ASAP7 and the core clock runs at 1.0 GHz. What you see
at the ports is specified in the *Syros-BFD interface specification*, and the floorplan, clocking and budgets
are derived in the *Syros-BFD implementation plan*.

The slice and both engines of this release are built from commit ``5c3a3e5``. Their timing, clock, scan,
cell and hand-off view figures in these notes come from flat timing run F16 and from the make targets that
read the routed layouts: ``make clock-report``, ``make scan-slice``, ``make scan-top``, ``make area`` and
``make handoff``. The power, drop and sign-off figures come from run C6, ``make signoff`` from a clean
checkout, which built the same layouts again and read the figures of the release's own sign-off runs.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
   * - F16
     - flat timing of both engines on the released layouts against the reference of their hand-off
       constraints, every path searched (``make flat-timing``)
   * - C6
     - ``make signoff`` from a clean checkout: every level to GDS, the whole sign-off of the slice and of
       both engines, and the project's checks on each engine's layout, the static drop check (``make
       check-ir``) among them

Figures marked *(estimate)* rest on the SRAMs' typical-only views or on the slice abstract. The kit's SRAMs
have a typical view only, which serves the slow and fast corners with a 10% derate, and the engine's own
runs see each slice only through its abstract, its Liberty views and its power at the typical corner. These
figures can move when real SRAM views are used.

The engine and its hand-off views
---------------------------------

``make handoff`` collects every view of both levels under ``build/handoff/`` from the routed databases
(stage ``9_eco``). It never rebuilds a layout stage and stops where one is missing, so you first build the
levels with ``make slice-final slice-views top-final``. None of the views is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Slice (``bfd_slice/``)
     - Engine (``bfd_top/``)
   * - Layout
     - ``bfd_slice.gds``
     - ``bfd_top.gds``, which takes each slice from the slice's own GDS
   * - Abstract
     - ``bfd_slice.lef``
     - ``bfd_top.lef``
   * - Timing
     - ``bfd_slice_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``bfd_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - Netlist
     - ``bfd_slice.v``
     - ``bfd_top.v``
   * - Parasitics
     - ``bfd_slice_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - ``bfd_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
   * - Constraints
     - ``bfd_slice_func_budget1.sdc``, ``_func_budget2.sdc``, ``_shift_budget1.sdc``, ``_shift_budget2.sdc``
     - ``bfd_top_func.sdc``, ``bfd_top_shift.sdc``

``MANIFEST.txt`` lists every view with its size, the commit it was built from (marked ``(modified)`` when
the working tree differs) and the routed stage of each level. The target fails on an empty view, and on an
engine GDS that is older than the slice's. The kit's extraction rules hold a single model, so the three
SPEF files of a level hold one extraction. The SRAMs have no layout in the kit and stand in both GDS files
as black boxes with their LEF pins.

Each Liberty view is written in a session of its own with one corner loaded, from the routed slice with
its parasitics and its built clock tree. The views are written without ``set_driving_cell``, so that the
driving cell is not counted into every arc.

The engine's abstract and timing views are written in the same way from the routed engine (stage
``9_eco``), with its extracted parasitics and its built clock tree, and with each slice timed by the
slice's own Liberty view of the same corner. The constraints are those of functional mode, read without
``set_driving_cell``, and the abstract comes from the slow corner's session. In functional mode no port
path reaches a slice pin, because the spine's register bank stands between the ports and the slices. Every
arc of the Liberty cell ``bfd_top`` therefore starts or ends at a register of the engine's own logic.

.. list-table:: Engine views (``make handoff`` on the layouts of ``5c3a3e5``)
   :header-rows: 1

   * - View
     - Holds
   * - ``bfd_top.lef``
     - outline 761.994 x 329.94 um (988.794 x 333.99 um at eight slices), 860 signal pins (938 at eight
       slices), M4 on the west and east edges and M5 on the north edge, ``VDD`` and ``VSS`` on the 126
       and 127 M9 straps (164 and 165 at eight slices), obstructions on M1 to M9 over the whole outline
   * - ``bfd_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - setup and hold against ``clk`` on the 294 functional inputs, clock-to-output arcs with early and
       late delays on the 308 functional outputs, the clock tree path of ``clk``, its minimum period and
       pulse width

The clock tree path of each view is a table over the input slew at ``clk``. The table below reads it at
20 ps, taking the earlier of the rise and fall edges for the minimum and the later for the maximum.

.. list-table:: Clock figures of the engine's timing views (``make handoff`` on the layouts of ``5c3a3e5``)
   :header-rows: 1

   * - Corner
     - Six slices, clock tree path min / max (ps)
     - Six slices, minimum period (ps)
     - Eight slices, clock tree path min / max (ps)
     - Eight slices, minimum period (ps)
   * - SS, 0.63 V, 100 C
     - 480.1 / 685.4
     - 971.7
     - 680.8 / 918.0
     - 978.7
   * - TT, 0.70 V, 25 C
     - 357.1 / 511.1
     - 670.7
     - 506.8 / 679.8
     - 682.4
   * - FF, 0.77 V, 0 C
     - 285.0 / 411.8
     - 506.4
     - 404.2 / 543.2
     - 520.0

You place the engine by its abstract and time it with the Liberty view of each corner. Treat ``clk`` as a
sink whose insertion delay is the clock tree path of the view, as the engine does with each slice. The
setup and hold checks include the engine's 5% on-chip variation, while the clock uncertainty is left to
you (only the minimum period counts the engine's 30 ps). Nothing of the chip may be routed over the
engine, and its grid joins the engine's M9 straps under the pads (see Powering it). Note that the
obstructions reach 0.023 um past the south and north edges, where the engine's VSS rails and their via
stacks lie on the die edge, so keep the chip's shapes at least that far from those edges.

The views leave out the following:

* paths inside the slices and between the slices and the engine's registers, which the engine's own runs
  and flat timing (F16) cover and which reach the views only through the minimum period
* scan shift timing. Functional mode holds ``scan_en`` at 0, so ``scan_en`` and ``scan_in`` have no arcs and
  ``scan_out`` is constant 0 (reading a view warns that these 128 outputs, 167 at eight slices, have no
  timing group). Time the
  scan paths with the netlist, the parasitics and ``bfd_top_shift.sdc``.
* power, leakage and noise views
* corner parasitics, because the kit's extraction rules hold a single model, so the three views see the
  same wires and differ only in their cells
* the outline's area. The cell's ``area`` of 100,671 um2 (133,240 um2 at eight slices) is the area of the
  engine's cells, not of its outline.

The eight-slice engine's views are named after its configuration (``bfd_top8/bfd_top8.lef``,
``bfd_top8_ss.lib`` and so on) and listed in ``MANIFEST_bfd_top8.txt``. The module, the LEF macro and the
Liberty cell in them are ``bfd_top``.

Every SDC stands alone. It is written from the routed level as plain commands in ps and fF, and sources no
file. The port budgets are set against the clock pin of the register nearest the mean clock arrival of that
layout (``-reference_pin``), so you must write the files again after any change to the layout. Each file is
then read in a fresh session that has only the kit, the hand-off netlist and parasitics, and the slice
views for the engine. That session fails on any warning or error, on a file that sources another or needs
the flow's procedures or environment, and on a worst setup or hold slack that differs by more than 0.01 ps
from the session that read the project's own constraints.

``make clock-report`` adds ``clock_report.txt`` beside the views, with the slice's clock arrivals at each
corner (see Clocking).

The RTL is frozen from commit ``e0ac0fe``. A later change to ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test, given in its commit message.

Placing the slice
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal layers
     - Supply pins
   * - ``bfd_slice``
     - 215.082 x 144.72
     - M1 to M6
     - M6 straps
   * - ``bfd_top``
     - 761.994 x 329.94 (six slices), 988.794 x 333.99 (``bfd_top8``)
     - M1 to M7
     - M9 straps, fed under the chip's pads

The engine places its slices in three columns east of its west region, with an east-west spine between a
south and a north row. Column c holds slice 2c in the south row, placed R0, and slice 2c + 1 in the north
row, placed MX. Both rows then face the spine with their pins in one order. The slices stand flush with the
die's south and north edges.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
   * - ``g_slice[0].u_slice``
     - 93.312, 0.000
     - R0
   * - ``g_slice[1].u_slice``
     - 93.312, 185.220
     - MX
   * - ``g_slice[2].u_slice``
     - 320.112, 0.000
     - R0
   * - ``g_slice[3].u_slice``
     - 320.112, 185.220
     - MX
   * - ``g_slice[4].u_slice``
     - 546.912, 0.000
     - R0
   * - ``g_slice[5].u_slice``
     - 546.912, 185.220
     - MX

The sizes follow from the slice and the channel limit. The slice origins sit on 0.432 um, the least common
grid of the sites and the M5 tracks, which puts every slice pin on a track of the engine. The widest column
pitch on that grid within the 12 um limit is 525 x 0.432 = 226.800 um for the 215.082 um slice, which
leaves channels of 11.718 um. The west region is 93.312 um wide, and the spine is 40.50 um (150 rows) high.
The die is therefore 93.312 + 2 x 226.800 + 215.082 = 761.994 um wide and 2 x 144.72 + 40.50 = 329.94 um
high (765.72 x 334.26 um with the 216.216 x 146.88 um slice of releases 1.0 to 1.2).

Every slice pin lies on the slice's north edge on M5, in this order from west to east:

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Pitch (um)
   * - Transmit stream
     - ``txs_data``, ``txs_keep``, ``txs_last``, ``txs_user``, ``txs_valid``, ``txs_ready``
     - 292
     - 0.278
   * - Record bus, centred on the edge
     - ``rec_valid``, ``rec_op``, ``rec_bucket0``, ``rec_bucket1``, ``rec_data``, ``rec_meta``
     - 239
     - 0.192
   * - East group
     - ``crd_return``, ``clk``, ``rst_n``, ``tick``, ``evs_data``, ``evs_valid``, ``evs_ready``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 58
     - 1.418

Buses run by index within each group. The engine's own pins are on three edges. The receive and transmit
streams, ``clk`` and ``rst_n`` lie on the west edge on M4. The events and ``tick`` lie on the north edge on
M5, over the west region. The scan ports lie on the east edge on M4, within the spine.

Rows and taps are cut 1.0 um around each slice, and the engine's power grid keeps 0.5 um round each slice
for its via stacks. Inside the slice each SRAM has a halo of 2.0 um. Nothing of the engine may be placed over
a slice, and the engine routes over the slices only on M7 and above.

Powering it
-----------

The supplies are ``VDD`` and ``VSS``. The slice's supply pins are its M6 straps, 26 for each net, 0.288 um
wide and 5.4 um apart, running east to west across the core (x = 1.08 to 214.002 um). Below them the slice
has M5 straps every 2.7 um and M1 rails, and M5 straps over its SRAMs that reach the SRAMs' M4 supply bars.

The engine carries the supply on M8 and M9. Its M9 straps run north to south over the whole die, 2.0 um
wide, every 6.0 um for each net. Its M8 straps run east to west, 1.6 um wide every 10 um over the west
region and the spine, and 2.0 um wide over the slices, one in each free band between two pairs of slice
pins, of alternate nets, with a via array at every M9 strap of the same net. Where an M9 strap crosses a
slice pin of the same net, a via stack of up to 6 cut columns (four at eight slices) reaches down through
M7 to M6. You must feed the engine where the chip's grid meets its M9 straps, under 16 um pads 50 um apart
for each rail. The feed points of the sign-off run are generated from the routed engine (``make top-power``).

.. list-table:: Power and current at the typical corner
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Slice power on its bench's activity run (``+test=basic +admin``)
     - 41.83 mW *(estimate)*, of which 33.76 mW in the seven SRAMs
     - C6
   * - Slice current at 0.70 V, for each rail
     - 59.76 mA *(estimate)*
     - C6
   * - Engine power on the workload (``+test=workload``)
     - 266.57 mW *(estimate)*, six slices at 41.83 mW and 15.60 mW in the engine's own cells
     - C6
   * - Engine current at 0.70 V, for each rail
     - 380.82 mA *(estimate)*, of which 22.28 mA in the engine's own cells
     - C6

The SRAMs' share is their typical view's 19.76 mW plus the 2.0 mW for each SRAM that the slice's limits
add. The engine's run counts every slice with the 41.83 mW of the slice's own run.

The static drop limit is 3% of the supply. It is shared as 1.0% inside the slice, from its pins to its cells
and SRAMs, and 2.0% in the engine, from the feed points to the slice pins, because the drops of the two
levels add.

.. list-table:: Static drop in C6, as a share of 0.70 V
   :header-rows: 1

   * - Rail
     - Slice's own, sign-off (limit 1.0%)
     - Feed points to slice pins, sign-off (limit 2.0%)
     - Feed points to slice pins, ``make check-ir`` (limit 2.0%)
     - Slice's own, ``make check-ir``
     - Total, ``make check-ir`` (limit 3.0%)
   * - VDD
     - 0.517%
     - 1.802% at ``g_slice[1]``
     - 0.578% at ``g_slice[0]``
     - 0.526%
     - 1.104%
   * - VSS
     - 0.479%
     - 1.572% at ``g_slice[2]``
     - 1.165% at ``g_slice[2]``
     - 0.488%
     - 1.653%

Every figure in the table is an estimate, because the SRAMs' power comes from their typical view and the
engine sees each slice by its abstract. The drop at the engine's own cells is 1.055% (VDD) and 1.484% (VSS)
in ``make check-ir``.

The two engine figures differ in how each slice draws its current. Sign-off loads each slice on its centre
line and reads one terminal at mid-height, so its 59.76 mA enters the engine's grid along one line of nodes.
``make check-ir`` first solves the slice alone with its M6 pins held at the supply, and then draws each
slice's current from the engine's grid at the slice's pin points (2,058 for VDD and 2,059 for VSS), as the
slice's own grid draws it. Both read the same grid, the same feed points (1,485 for VDD and 1,350 for VSS)
and the same sheet resistances. The project's solver with the centre-line load (``make check-ir-floorplan
IR_LOAD=centre``) reads within 0.2 points of sign-off at each slice's middle (run record *Top grid under
both drop models*).

Clocking
--------

There is one clock, ``core_clk`` on ``clk``, at 1.000 ns in functional mode and 10.000 ns in scan shift mode.
Nothing in the engine is asynchronous. The engine's tree enters at ``clk`` on the west edge and runs east
along the spine. Each slice clock pin is a sink that carries the slice's own insertion delay from its
Liberty view, so the engine's tree clocks the slice pin early by that delay and the slice's port registers
meet the spine registers that they talk to.

Inside the slice each SRAM clock pin has a buffer of its own, fed from the ungated tree ahead of the
registers, so that the SRAM inputs meet their hold and the read paths gain the lead. The table gives the
routed slice, timed in functional mode with its extracted parasitics. Each arrival is taken midway between
early and late, so the on-chip variation is not counted as skew.

.. list-table:: Slice clock arrivals (``make clock-report`` on the released slice)
   :header-rows: 1

   * - Corner
     - Insertion delay, min / mean / max (ps)
     - Spread over all registers (ps)
     - Port registers, mean / spread (ps)
     - SRAM clock lead (ps)
   * - SS
     - 297.6 / 312.2 / 340.2
     - 42.6
     - 307.9 / 26.5
     - 73.9 to 108.3 *(estimate)*
   * - TT
     - 206.3 / 217.7 / 238.8
     - 32.5
     - 215.3 / 17.7
     - 53.2 to 73.5 *(estimate)*
   * - FF
     - 155.5 / 165.1 / 182.2
     - 26.7
     - 163.6 / 16.8
     - 41.8 to 54.4 *(estimate)*

The mean is over the 10,180 register clock pins, without clock gates and SRAMs, and the port registers are
the 679 registers that the ports reach. They lie within 18.4 ps of their mean at SS. The SRAM lead is the
mean register arrival less the arrival at each SRAM clock pin. It rests on the SRAMs' clock pin load from
their typical view. The report in ``build/handoff/clock_report.txt`` lists each SRAM.

The engine's own tree reaches its registers at the means below, from its ``clk`` pin, in the flat
sessions of F16. The engine's hand-off constraints count every port budget from the clock pin of one
register (``-reference_pin``), the one nearest the mean in the engine's own session on its extracted
wires, and it lies within 0.6 ps of the flat mean. The clock tree path of the engine's timing views,
which is the insertion delay that you give the engine's ``clk`` pin (see The engine and its hand-off views),
spans these means at both corners. F16 times SS and FF only.

.. list-table:: Engine clock arrivals (F16)
   :header-rows: 1

   * - Engine
     - Own registers
     - Mean at SS / FF (ps)
     - Reference register
     - Reference at SS / FF (ps)
   * - Six slices
     - 8,038
     - 614.0 / 351.1
     - ``u_tx_merge.g_column[0].u_node.main_beat[7]``
     - 613.4 / 351.7
   * - Eight slices
     - 9,273
     - 757.3 / 444.1
     - ``u_tx_merge.g_column[0].u_node.main_beat[113]``
     - 757.3 / 444.1

Bringing up sessions
--------------------

The control plane creates a session with the writes of the interface specification, section Session set-up,
the last of them a full STATE write. The engine takes the write's ``next_tx`` and ``deadline`` as offsets
from its own tick count, which the control plane cannot read, so the documented write with both fields 0
starts Down packets at the session's first wake, whatever the engine's uptime. When the remote's first
packets are punted, the control plane writes the remote discriminator with a STATE write in remote mode,
whose ``deadline`` field must hold the detection time taken from the punted packet: its Detect Mult times
the larger of its Desired Min TX Interval and the profile's ``rx_us``, in ticks. The session keeps the
remote discriminator for that time, and with a field of 0 it drops it again at its next wake. Whenever a
detection time passes without a packet from the remote, the session sets the discriminator back to 0 in
every state, so a remote that restarts is never sent a stale one.

Events to protection switching
------------------------------

The engine reports every change of a session's state on ``evt_data`` as {slice, session, new state, cause}
and never drops one. While a slice has no event entry free, a received packet that would change a session's
state is applied without the change and counted in the slice register ``rx_ignored``, and a due detect
waits one wheel slot. Every packet still counts for its session's detect deadline while you hold
``evt_ready`` low. A received Down or AdminDown that could not take a session Down is noted, and the
session goes Down with cause 3 or 4 as soon as an event entry is free, also when the remote has fallen
silent meanwhile. A held ``evt_ready`` therefore delays events and does not change their cause. A session in Down that drops a silent remote's discriminator raises no event. The cause tells
protection switching whether the session's path has failed. The full rules are in the interface
specification, sections Events and Receive update.

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
     - What it means for protection switching
   * - 0
     - a received packet took the session to Init or Up
     - the path carries BFD again, and it is usable once the new state is Up
   * - 1
     - the detect time expired in Init or Up
     - the path has failed, so traffic should move to the protecting path
   * - 2
     - a full STATE write from the control plane
     - a local change that the control plane made itself
   * - 3
     - the remote signalled Down while the session was Up
     - the remote lost the session, which is taken as a failure of the path
   * - 4
     - the remote signalled AdminDown while the session was Init or Up
     - the remote's operator shut the session down and the path has not failed, so this is no reason to
       switch. The path has no BFD protection until the session is Up again

Causes 5 to 7 are never sent. Cause 4 came with release 1.4. An engine built from the base layout of the tag
``release-1.4-base`` sends cause 3 for a received AdminDown too, so you must not rely on cause 4 with it.

Holding the outputs
-------------------

You may hold ``tx_tready`` or ``evt_ready`` low for any time. The engine keeps taking received packets
meanwhile and refreshes the sessions' detect deadlines from them, so no session is detected Down because
the engine's own outputs are held. Transmits, responses and events wait, and due
transmits are postponed one wheel slot at a time, with their times brought up to now, so even a stall of
2^23 ticks leaves no session silent or undetected afterwards. While ``tx_`` is held, up to 3 local frames
wait in the engine, and further punts are dropped and counted in ``punt_drops``, so the control plane
learns of new remotes once ``tx_`` runs again and their next packets arrive.

Commands wait in the engine's 4-entry command queue, in order: a slice command while its slice still holds
the previous response or keeps its fourth credit for want of an event entry, a top command's response while
it finds the local frames full, and any command behind one that waits. Record frames and further
configuration frames pass them. You must keep at most 4 commands outstanding, counted from the first beat
of a command's frame until its response arrives, because a fifth finds the queue full and holds
``rx_tready`` low at its completing beat, with every frame behind it. A top command takes effect at once,
and a top register read returns the value held two cycles after its completing beat, however long its
response waits. The responses of one slice keep the order of its commands, and you should match
responses by their tag. The full rules are in the interface specification, sections Configuration frames,
Backpressure and Latency.

Resets
------

``rst_n`` is synchronous and active low at both levels. It must be sampled low on at least 8 consecutive
edges. The engine stages it twice, and a flop in the spine's bank then drives the ``rst_n`` of every slice,
which stages it twice more. Four edges of the minimum are needed by the engine, and the other four are margin
for a staging flop added during layout. After a reset each slice clears its state memory, both hash ways
and the wheel in 256 cycles, then returns its 4 credits. No port accepts a transfer while the logic behind it
is in reset.

Edges below count from edge 0, the first edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Event
     - Engine port
     - Slice port (slice driven alone)
   * - First edge the logic runs
     - 2
     - 2
   * - First ``rx_`` transfer
     - 3
     - none
   * - Memory clear writes
     - not visible
     - 2 to 257
   * - First completing beat of a record frame
     - 265
     - none
   * - First completing beat of a configuration frame
     - 265, and its slice command goes at once
     - none
   * - First item accepted at the slice pins
     - not visible
     - 260 for a record, 263 for a configuration item

The sender of the receive stream and the receiver of the transmit stream must be reset with the engine,
because a reset cuts a frame in flight without ``tlast``. A reset does not clear the tunnel words, templates
and profile table, so after a reset with commands in flight you should write those tables again. The full
rules are in the interface specification, section Reset.

Scan
----

Scan uses muxed-D flops stitched by clock-gate group in chains of at most 600 flops. ``scan_in`` and
``scan_out`` of the engine are 6 x 19 + 14 = 128 bits wide. Bit k for k below 114 runs through chain
(k mod 19) of slice (k / 19), and bits 114 to 127 are the engine's own chains.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Scan flops
     - Lengths
   * - ``bfd_slice``
     - 19
     - 10,180
     - 18 of 536, one of 532
   * - ``bfd_top``, own logic
     - 14
     - 8,038
     - 13 of 575, one of 563
   * - ``bfd_top``, whole engine
     - 128
     - 69,118
     - 575 at most
   * - ``bfd_top8``, own logic
     - 15
     - 8,969
     - 14 of 598, one of 597
   * - ``bfd_top8``, whole engine
     - 167
     - 90,713
     - 598 at most

The lengths are those that the stitch stage writes in its log. The slice's total is that of
``make scan-slice``, which shifts a pattern through every chain of the released slice, and the engines'
totals are those of ``make scan-top``, which does the same through every chain of the whole engine. It
finds 128 chains and 69,118 flops, the longest 575, at six slices, and 167 chains and 90,713 flops, the
longest 598, at eight. Both runs end in SCAN PASS.
At eight slices, column 0 lies about 710 um from the engine's east-edge scan ports, so the engine puts a
plain top register at each end of every slice chain, placed under its column's ``scan_`` pins. The long
wire then runs between an engine scan port and a top register at the 10 ns shift period, and the slice's
scan pins see only the short wire from those registers. Its 152 slice chains therefore hold 538 or 534
flops, and its total counts 304 top registers beside the slices' 81,440 and the 8,969 of its own chains.
The six-slice engine has no such registers.

Hold ``scan_en`` at 0 in functional mode. Clock gates pass the clock while ``scan_en`` is 1. Every
``scan_in`` and ``scan_out`` port of the engine is gated by ``scan_en``, so in functional mode the outputs
are 0 and the inputs are not read. The slice's own scan ports are not gated, because the engine gates them
at its ports.

The shift period is 10 ns. In shift mode the engine's budget on every port is 3.0 ns, and the slice's is
3.7 ns, because between the engine's east-edge scan ports and a slice's scan pins lie up to 700 um of spine
wire.

Hold ``scan_en`` steady for at least ten cycles of ``clk`` before and after each change. The paths from and
to the scan ports are implemented with ten cycles for setup, so a change closer than that to another is not
covered by the timing. The scan shift test (``make scan``) fails a schedule that breaks this rule.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers behind the port, with a
``BUFx4_ASAP7_75t_R`` driver on every input and a 5 fF load on every output. The minimum delay is 0 ps
everywhere.

.. list-table:: Engine budgets
   :header-rows: 1

   * - Ports
     - Direction
     - Functional
     - Shift
   * - ``rx_*``, ``tx_tready``, ``rst_n``
     - in
     - 500 ps
     - 3.0 ns
   * - ``rx_tready``, ``tx_*``
     - out
     - 450 ps
     - 3.0 ns
   * - ``tick``, ``evt_ready``
     - in
     - 400 ps
     - 3.0 ns
   * - ``evt_data``, ``evt_valid``
     - out
     - 550 ps
     - 3.0 ns
   * - ``scan_en``, ``scan_in``
     - in
     - 500 ps
     - 3.0 ns
   * - ``scan_out``
     - out
     - 450 ps
     - 3.0 ns

The slice carries budgets of its own, which hold in every one of its six placements without a constraint
per instance. Version 1 is the plan's. Version 2 was revised once from the first flat timing run (F1), and
is the one built and signed off. Both stand in ``constraints/bfd_slice.sdc``, where ``SLICE_BUDGET=1``
selects the first, and ``make handoff`` writes an SDC of each.

.. list-table:: Slice budgets
   :header-rows: 1

   * - Ports
     - Direction
     - Version 1
     - Version 2
     - Reason for the change
   * - ``rec_*``, ``tick``, ``rst_n``
     - in
     - 650 ps
     - 520 ps
     - They reached the slice pins at least 185 ps inside their budget on every instance in F1. Version 2
       keeps 50 ps of that in hand and gives the rest to the slice.
   * - ``crd_return``
     - out
     - 650 ps
     - 430 ps
     - The spine took at least 275 ps less than the budget from the slice pin on every instance in F1.
       Version 2 keeps 50 ps of that in hand.
   * - ``evs_data``, ``evs_valid`` out, ``evs_ready`` in
     - both
     - 500 ps
     - 510 ps
     - Events came up to 3.4 ps later than the slice alone assumed, so the budget grows by 10 ps.
   * - ``txs_*`` out, ``txs_ready`` in
     - both
     - 500 ps
     - 500 ps
     - Unchanged. The stream kept at least 23 ps in F1.
   * - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - both
     - 500 ps
     - 500 ps
     - Unchanged. In the engine these paths are constant in functional mode, because the engine gates its
       scan ports with ``scan_en``.
   * - Every port, shift mode
     - both
     - 3.7 ns
     - 3.7 ns
     - Unchanged. It is the engine's 3.0 ns plus the spine wire to the farthest slice, and kept far more
       than it needed.

The run record *Flat timing of the engine* (sections F1 and F2) gives the figures behind each change.

Flat slack per instance
-----------------------

Flat timing (``make flat-timing``, run F16) links the routed engine and the routed slice as one hierarchy,
with one copy of the slice's parasitics for each instance, and times each mode at SS and FF in a session of
its own. The slice alone is timed the same way with its own constraints (version 2). For each instance,
port group, mode and corner it compares the worst slack of the paths through the instance's pins with the
slice's own slack at those ports. The table gives, for each port group, mode and corner, the instance with the
least margin of flat slack over the slice's own slack.

The flat session times the engine's own ports with the engine's hand-off constraints of each mode
(``bfd_top_func.sdc`` and ``bfd_top_shift.sdc``, written by ``make handoff``), whose budgets count from one
named register of the engine (``-reference_pin``). These are the budgets that you receive and time the engine
against, so the flat check holds the engine to the same contract. The project's own constraints instead pick
the register nearest the mean clock arrival of every register in the session. Timed flat, that mean takes in
the slices' registers, and at SS it lies 2.6 ps (six slices) and 60.6 ps (eight) later than the mean of the
engine's own registers in F16. The engine's ports would then be timed against a reference that the engine you
place does not have, and at eight slices its inputs would read short of setup. The flat check also searches
every path of the design in four classes (the engine's ports, the slice ports, paths inside each slice and
paths between the engine's own registers) and fails on negative slack in any of them.

.. list-table:: Worst instance per port group, mode and corner (F16), slack in ps
   :header-rows: 1

   * - Port group
     - Mode, corner
     - Setup: instance
     - Setup: flat / alone
     - Hold: instance
     - Hold: flat / alone
   * - record
     - func, SS
     - ``g_slice[4]``
     - 161.8 / 145.3
     - ``g_slice[3]``
     - 129.2 / 22.0
   * - record
     - func, FF
     - ``g_slice[1]``
     - 547.3 / 291.2
     - ``g_slice[2]``
     - 51.7 / 11.4
   * - credit
     - func, SS
     - ``g_slice[4]``
     - 347.9 / 285.0
     - ``g_slice[3]``
     - 154.8 / 127.8
   * - credit
     - func, FF
     - ``g_slice[4]``
     - 657.8 / 420.0
     - ``g_slice[3]``
     - 69.1 / 57.2
   * - transmit
     - func, SS
     - ``g_slice[3]``
     - 113.7 / 27.8
     - ``g_slice[1]``
     - 86.7 / 38.1
   * - transmit
     - func, FF
     - ``g_slice[3]``
     - 528.0 / 241.7
     - ``g_slice[1]``
     - 28.2 / 12.9
   * - event
     - func, SS
     - ``g_slice[2]``
     - 189.3 / 30.8
     - ``g_slice[1]``
     - 106.6 / 63.2
   * - event
     - func, FF
     - ``g_slice[2]``
     - 568.8 / 234.6
     - ``g_slice[1]``
     - 43.9 / 27.1
   * - scan
     - shift, SS
     - ``g_slice[0]``
     - 5,878.4 / 5,865.1
     - ``g_slice[5]``
     - 111.5 / 49.1
   * - scan
     - shift, FF
     - ``g_slice[0]``
     - 6,403.3 / 6,077.5
     - ``g_slice[5]``
     - 37.6 / 29.2

In shift mode the other port groups have the same hold slack as in functional mode and more than 9.0 ns of
setup slack. The scan group has no figure in functional mode, because the engine's gates hold those paths
constant. The least margin at six slices is +8.4 ps, the scan hold of ``g_slice[5]`` at FF in shift mode, and
the clock arrivals at the two ends of the worst port paths differ by -38.6 to +34.9 ps. The engine's own ports
keep +48.12 ps of setup at SS (into ``u_tx_merge.u_out.main_beat[228]``) and +16.45 ps of hold at FF in both
modes. The worst hold of any path is +5.31 ps at FF, on the scan input of an engine register
(``u_cfg_parse.cp_mac[46]``).

The least margin of each instance and port group of the eight-slice engine, over setup, hold, modes and
corners (ps):

.. list-table::
   :header-rows: 1

   * - Instance
     - record
     - credit
     - transmit
     - event
     - scan
   * - ``g_slice[0]``
     - +43.9
     - -12.8
     - +30.9
     - +22.8
     - +40.5
   * - ``g_slice[1]``
     - +48.9
     - +67.9
     - +24.1
     - +10.3
     - +21.6
   * - ``g_slice[2]``
     - +23.4
     - +32.7
     - +24.5
     - +29.3
     - +1.4
   * - ``g_slice[3]``
     - +20.4
     - +38.8
     - +25.0
     - +14.6
     - +1.2
   * - ``g_slice[4]``
     - +25.1
     - +46.5
     - +29.6
     - +15.3
     - +19.2
   * - ``g_slice[5]``
     - +39.5
     - +50.3
     - +19.0
     - +22.0
     - +36.8
   * - ``g_slice[6]``
     - +89.6
     - +28.0
     - +29.5
     - +10.0
     - +18.7
   * - ``g_slice[7]``
     - +87.5
     - +83.7
     - +31.0
     - +11.1
     - +18.0

The least margin is -12.8 ps, the credit setup of ``g_slice[0]`` at SS in functional mode (272.2 ps flat
against 285.0 ps alone). It is the only figure of the table below zero, and it stays within the 20 ps by which
the requirements let a slice port path fall short of the slice's own slack. The clock arrivals at the two ends
of the worst port paths differ by -105.1 to +85.3 ps. Unlike the six-slice engine, the scan group has figures
in functional mode too, because its paths start and end at the chain-end registers beside each column. Timed
flat against the reference of its hand-off constraints, the engine's own ports keep +18.53 ps of setup at SS
(into ``u_evt_queue.queue_ready``) and +24.96 ps of hold at FF in both modes (into
``u_rx_parse.beat_keep[25]``). The worst hold of any path is +5.44 ps at FF, on the scan input of a slice
register (``u_cfg.response_data[88]``, the same in every instance), and every class of path in the flat design
has positive slack.

The eight-slice engine
----------------------

The eight-slice engine ``bfd_top8`` is the same module ``bfd_top`` built with the define ``NUM_SLICES``
= 8. It serves 2,048 sessions (session n in slice n[10:8] at index n[7:0]) in the instances
``g_slice[0].u_slice`` to ``g_slice[7].u_slice``, four columns on each side of the spine, with 56 SRAMs.
Its ports, clock, modes and budgets are the six-slice engine's, and its scan ports are 8 x 19 + 15 = 167
chains wide. Every slice is the same slice, with the same GDS, abstract, Liberty views and constraints. You
build and hand it off with ``TOP_CONFIG=bfd_top8``:

.. code-block:: text

   make slice-final slice-views top8-final top8-power
   make TOP_CONFIG=bfd_top8 flat-timing check-ir handoff

Its views are named after the configuration, ``build/handoff/bfd_top8/bfd_top8.gds``, ``.lef``, ``.v``,
``_ss.lib`` and so on, listed in ``MANIFEST_bfd_top8.txt``, and the macro and cell inside them are
``bfd_top``. Its flat figures are in `Flat slack per instance`_ and its scan chain ends in `Scan`_.

The drop. Sign-off's ``ir`` in C6 reads 1.846% (VDD, at ``g_slice[1]``) and 1.919% (VSS, at ``g_slice[7]``)
against 2.0%, and the project's drop check, on the routed engine with each slice's current at its pins,
reads a top share of 0.595% (VDD) and 1.206% (VSS), and totals of 1.121% and 1.694% against 3.0%. The
engine draws 503.85 mA on each rail, of which 25.80 mA in its own cells, and its power on the workload is
352.70 mW (eight slices at 41.83 mW and 18.06 mW in its own cells). The feed points are the chip's 50 um
pads from the south-west corner, as at six slices, written from the routed grid into
``signoff/bfd_top8_power.toml`` (2,082 for VDD and 1,710 for VSS).

Known limits. The eight-slice engine has 8 x 37,875 + 32,823 = 335,823 cells at synthesis and
8 x 42,388 + 45,718 = 384,822 placed, of which 8 x 491 + 415 are spare cells (``make area``), against the
requirement's estimate of about 206,000. The slice's receive figure for MPLS frames completing in beat 3
(200 per 1,000 cycles under a flood of one slice) holds at eight slices too, since the admission rule does
not depend on the slice count.

Known limits and open items
---------------------------

The items below are known and stay open in this hand-off.

* The kit's SRAM views put some signal pins 24 nm from the end of a supply bar, under the deck's 40 nm
  (``M4.S.2``). The slice's strips keep 40 nm from them, but a slice run whose DRC windows fall on the
  views' own bars there would flag them.
* The engine has more cells than the requirement's estimate, and a flatter outline. ``make area`` counts
  6 x 37,875 + 29,711 = 256,961 cells at synthesis and 6 x 42,388 + 39,531 = 293,859 placed, of which
  6 x 491 + 380 are spare cells, against about 206,000. Six slices come nearest that total, and they give three columns with the spine between two rows,
  so the outline is 761.994 x 329.94 um (2.31:1) against about 3:1. Both stand in ``signoff/pending`` as the
  rows ``total_cells`` and ``top_outline``.
* The kit's SRAMs have typical timing views only, which serve the slow and fast corners with a 10% derate
  on delay and on setup and hold. Their power is what their view and the 2.0 mW per SRAM of the slice's
  limits state. They have no layout, so they stand in both GDS files as black boxes, and whether a real
  macro's M4 would merge with the slice's via pads as the LEF bars do is not known. Every figure marked
  *(estimate)* rests on these views or on the slice abstract.
* Under a flood of one slice, MPLS frames whose control packet ends in beat 3 reach only 200 receives per
  1,000 cycles, against the 240 of the requirement. Their completing beat cannot be known before beat 2, so
  beat 2 waits as if it completed the frame. Among them are SR-MPLS stacks of 3 to 7 labels over IPv6 and of
  8 labels over IPv4. The workload's frames reach 250 (interface
  specification, section Latency).
* The slice bench does not check issue edges while the timer wheel's re-arm queue may be full, because the
  queue is not visible at the ports. Frames, events and state words are still checked there. Whether the
  slice bench's ``+test=basic`` sends the 128-byte template itself was not checked (review finding L5).
* On the released layouts with this release's benches (runs V3 and V4), the six-slice engine's draw
  leaves one mutant of 30 and one of 20 in control logic: an inverted clock at the gate of one transmit
  FIFO entry in a slice, which no port shows, and the lookup's check compare stuck at 1 in
  ``g_slice[1]``, which the slice bench catches on the slice (``make survivor-lookup-check``). The
  eight-slice draw leaves the same lookup compare (30 of 30, 19 of 20).
* The power figures are the typical corner's, from activity without cell delays, so glitch power is left
  out. Electromigration was not checked.
* The sign-off DRC deck runs on a sample of windows: in C6, 66 of the slice's 330, 509 of the six-slice
  engine's 2,541 and 674 of the eight-slice engine's 3,366. Further draws on other windows passed (two more
  of the slice, one more of the six-slice engine and two more of the eight-slice engine).
* ``make signoff`` ran from a clean checkout in one piece in C6 (``runs/release.rst``): 44 of 44 steps
  passed in 163 minutes, each level's sign-off with SIGNOFF PASS.
