Integration notes
=================

These notes are for the team that places Syros-BFD in the router ASIC. The engine is one hard block,
``bfd_top``, which contains ``NUM_SLICES`` copies of the hardened slice ``bfd_slice``. The engine is built
with six slices (``g_slice[0].u_slice`` to ``g_slice[5].u_slice``) and 1,536 sessions. What you see at the
ports is specified in the *Syros-BFD interface specification*, and the floorplan, clocking and budgets are derived in
the *Syros-BFD implementation plan*.

Hand-off views
--------------

The views below are built under ``build/flow/`` and none is kept in the repository, because every one is
rebuilt from the sources. ``make slice-final slice-views`` writes the slice's routed views and its
abstract, and ``make top-final`` the engine's.

.. list-table::
   :header-rows: 1

   * - View
     - Slice (``build/flow/bfd_slice/``)
     - Engine (``build/flow/bfd_top/``)
   * - Abstract
     - ``views/bfd_slice.lef``
     - not written
   * - Timing
     - ``views/bfd_slice_{ss,tt,ff}.lib``
     - not written
   * - Layout
     - ``final.gds``, ``final.def``
     - ``final.gds`` (slices from their own GDS), ``final.def``
   * - Netlist, parasitics
     - ``final.v``, ``final.spef``
     - ``final.v``, ``final.spef``
   * - Constraints
     - ``constraints/bfd_slice.sdc``
     - ``constraints/bfd_top.sdc``

The SRAMs have no layout in the kit, so they stand in both GDS files as black boxes with their LEF pins.

Each Liberty view of the slice is written in a session of its own with one corner loaded, from the
constraints without ``set_driving_cell``, so that the fast view carries the fast clock-to-output and the
driving cell is not counted into every arc. The views are written from the routed slice, because a view
written before the clock tree carries the whole register load on its clock pin.

Block outline and pins
----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Signal layers
     - Supply pins
   * - ``bfd_slice``
     - 216.216 x 146.88
     - M1 to M6
     - M6 straps, ``VDD`` and ``VSS``
   * - ``bfd_top``
     - 765.72 x 338.85 (six slices)
     - M1 to M7
     - M9 straps, fed under pads

Every slice pin lies on the north edge, in one order from west to east: ``txs_``, ``rec_`` (centred on the
edge), ``crd_``, ``clk``, ``rst_n``, ``tick``, ``evs_`` and ``scan_``. The engine places the south row of
slices R0 and the north row MX, so both rows face the spine with the same pin order.

The engine's receive and transmit streams, ``clk`` and ``rst_n`` are on the west edge, the events and the
time base on the north edge at the west end, and the scan ports on the east edge.

Clock and reset
---------------

There is one clock, ``core_clk`` on ``clk``, at 1.000 ns in functional mode and 10.000 ns in scan shift
mode. Nothing in the engine is asynchronous. ``rst_n`` is synchronous and active low, must be held low on
at least 8 consecutive edges, and is staged twice in the engine and twice more in every slice. After a reset
the slices clear their memories for 256 cycles, and the engine accepts its first receive beat three edges
after ``rst_n`` is first sampled high. The sender of the receive stream and the receiver of the transmit
stream must be reset with the engine, because a reset cuts a frame in flight.

Scan
----

Scan uses muxed-D flops in chains of at most 600 flops, stitched by location. Each slice has 19 chains and
the engine 14 of its own, so ``scan_in`` and ``scan_out`` are ``NUM_SLICES`` x 19 + 14 bits wide. Hold
``scan_en`` at 0 in functional mode. Clock gates pass the clock while ``scan_en`` is 1. Every ``scan_in``
and ``scan_out`` port of the engine is gated by ``scan_en``, so in functional mode the outputs are 0 and
the inputs are not read.

RTL freeze
----------

The RTL is frozen from commit ``e0ac0fe``. A later change to ``rtl/`` needs a reason from a sign-off
report, a review finding or a failing test, given in its commit message.

Port budgets
------------

The engine's budgets are the specification's: 500 ps in and 450 ps out on the receive and transmit streams
and on ``rst_n``, 550 ps out and 400 ps in on the event port, 400 ps in on ``tick``, and 3.0 ns on every port
in shift mode. Every budget counts from the mean clock arrival at the registers behind the port, with a
``BUFx4_ASAP7_75t_R`` driver and a 5 fF load.

The slice carries its own budgets, which hold in every one of its placements. Version 1 is the plan's.
Version 2, revised from the first flat timing run, gives records, ``tick`` and ``rst_n`` 520 ps in,
``crd_return`` 430 ps out, the event port 510 ps, the transmit stream 500 ps and scan 3.7 ns in shift mode.
Both stand in ``constraints/bfd_slice.sdc``, and version 2 is the one built and signed off (run record
``runs/flat_timing.rst``).

Power
-----

The engine's supplies are ``VDD`` and ``VSS`` at 0.63 V (SS) to 0.77 V (FF). The static drop limit of 3% is
shared as 1.0% inside the slice and 2.0% from the feed points to the slice pins. The engine must be fed
where the chip grid meets its M9 straps, under 16 um pads 50 um apart for each rail.

Layout checks
-------------

Three scripts hold the placed levels to the targets that the sign-off command does not measure. Each one
prints its figures as it runs, and fails on a DEF that it can't read or that holds no slice. Each has a
``-fails`` target that runs it on a bad input in ``tests/cases/`` and passes only when the script refuses
that input with the expected fault.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Passes when
   * - ``make check-slvt``
     - each level's routed DEF, or else its last placed one
     - SLVT cells are at most 32% of the standard cells in the slice, in the top's own logic and in the
       whole engine
   * - ``make check-utilization``
     - each level's ``3_scan.def``
     - the slice starts at 52% utilization within 2 points, and at neither level do the cells fill more of
       the free core than the level's ``place_density``
   * - ``make check-channels``
     - the top's last placed DEF and the slice abstract
     - every channel between two slice columns is at most 12 um wide

The SLVT count leaves out taps, fillers and decaps, and the engine figure counts the slice once for every
slice instance in the top's DEF. A stage DEF that is older than the DEF of an earlier stage in the same
folder is skipped, because a rebuild has not reached that stage yet. The output names the stage that was
read.

Starting utilization is taken as the plan defines it: standard cells with taps plus macros, over the core,
which is the extent of the rows. The plan gives no tolerance, so the check allows 2 points either way.
That is about 600 um2 in the slice, roughly a tenth of its cell area, and a netlist that moves further
needs a new outline. The plan sets no utilization for the top, because its outline follows from the
slices, so only the top's cell density is checked. The cell density is the standard-cell area over the
core left free by the macros and their keep-outs (``macro_halo`` or ``slice_halo`` in the level's
settings). It must stay below ``place_density``, or global placement can't spread the cells to its target.

The channel check groups the slices into columns by their x extent. It reports the channel between each
pair of neighbouring columns and, for every column, the spine between its south and north slices. Only
the channels between columns have a limit, which is the specification's 12 um. Two slices that overlap
also fail the check.
