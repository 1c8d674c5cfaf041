Record bank for four columns (B8-0 to B8-3)
============================================

With eight slices the record bank at the mean of the slices' ``rec_`` pin groups (x = 520.7 to 566.4 um)
lies 114 um from the groups of the inner columns 1 and 2 and 342 um from those of the end columns 0 and 3.
At six slices the farthest group was 228 um away, and budget version 2 gives records, ``tick`` and
``rst_n`` 520 ps at the slice pins and credits 430 ps (review finding E1). The bank keeps its stage in
every trial, so the latency of 6 + 7 cycles does not change. The trials were placed and routed from the
same eight-slice netlist, one layout stage after another, with ``make TOP_CONFIG=bfd_top8 top-final`` at
8 threads, and read at placement with ``flow/bfd_top/slice_ports.tcl`` (ideal clocks, wires estimated
from placement) and after routing with the flow's final report and flat timing.

Trials
------

B8-0, one bank at the centre
   The RTL with ``NUM_SLICES`` = 8 and nothing else changed, the router's own repair on the long wires.
B8-1, two half banks at the means of their groups
   The T6 bank split into a west copy for slices 0 to 3 and an east copy for slices 4 to 7, loaded on the
   same edges from T5 (commit ``9008654``), each fenced at the mean of its four ``rec_`` groups
   (x = 292.6 to 338.3 um and 748.8 to 794.5 um), T5 and the credit counters at the centre.
B8-2, half banks under the inner columns' groups
   The same RTL, each copy fenced under the ``rec_`` group of its column nearest the centre
   (x = 406.7 to 452.4 um and 634.8 to 680.5 um), so that its bus runs outward only. T5 at the centre.
B8-3, T5 with the west half
   As B8-2, with T5 and the credit counters in the west copy's fence, on the side where the records
   arrive.

Arrival at the slice pins at placement
--------------------------------------

Latest arrival at each slice's ``rec_`` pins and ``tick``, in ps from the ideal clock edge, and the top's
setup slack at ``crd_return``, from the detailed placement of each trial:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slices 0, 1 (column 0)
     - Slices 2, 3
     - Slices 4, 5
     - Slices 6, 7 (column 3)
   * - B8-0 ``rec_`` arrival
     - 658.1, 749.2
     - 407.6, 417.7
     - 419.5, 421.7
     - 714.0, 745.1
   * - B8-1 ``rec_`` arrival
     - 494.7, 479.3
     - 414.9, 411.3
     - 458.1, 452.0
     - 477.0, 474.2
   * - B8-2 ``rec_`` arrival
     - 582.0, 590.8
     - 270.7, 276.8
     - 269.4, 296.0
     - 586.8, 571.2
   * - B8-3 ``rec_`` arrival
     - 588.3, 628.7
     - 270.1, 268.1
     - 260.7, 294.8
     - 554.6, 648.9
   * - B8-0 ``tick`` arrival
     - 593.0, 591.3
     - 290.4, 285.5
     - 367.4, 363.8
     - 664.6, 663.1
   * - B8-3 ``tick`` arrival
     - 452.8, 448.6
     - 168.7, 163.8
     - 319.4, 220.3
     - 533.9, 531.7
   * - B8-0 ``crd_return`` setup slack
     - 412.1, 432.8
     - 701.8, 704.3
     - 627.5, 628.6
     - 355.8, 356.1
   * - B8-3 ``crd_return`` setup slack
     - 539.3, 576.7
     - 777.4, 779.1
     - 777.1, 777.6
     - 544.2, 543.5

These arrivals are taken before the clock tree, so they leave out the slices' own clock insertion, against
which the budgets are set once the tree is built. They compare the trials, and the flat run of the final
layout (F8, run record *Flat timing of the engine*) judges the budgets. In B8-0 the end columns' records
arrive 240 to 330 ps after the inner columns', and the top's repair does not speed them, because the
slice's view shows them with slack. Both split trials bring the end columns to within one column pitch of
their copy.

Global route and the busiest cut
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - B8-0
     - B8-1
     - B8-2
     - B8-3
   * - Gcell edges over the derated capacity at global route
     - 6,630
     - 53,661
     - 25,507
     - 6,484
   * - Worst setup at global route before repair (ps)
     - -55.1
     - -238.4
     - -247.6
     - -92.8
   * - Wires across the spine at x = 470 um, routed
     - 1,420
     - not routed
     - 1,752
     - 1,283
   * - Detailed router violations at the end
     - 0
     - not routed
     - 0
     - 0
   * - Worst setup and hold after the ECO, flow mode (ps)
     - -24.2 / +5.1
     - not routed
     - -11.7 / +5.5
     - +0.7 / +5.2

B8-1 overflowed eight times as many gcell edges as B8-0, all of them in the spine between its copies and
the centre, and its worst path at global route ran from T5 into the east copy's registers. It was stopped
at global route. A census of the wires across the spine at x = 490 um in B8-2 found T5's ``main_item``
nets crossing twice (464 crossings of 240 nets) and the hash stage's ``hs_data`` 348 times, against 232
and 232 in B8-0. With T5 at the centre, the west copy's inputs run west from T5 past the cut while T5's
own inputs run east past it. B8-3 moves T5 beside the west copy and routes with the same overflow as
B8-0.

Decision
--------

The bank is split, and each copy sits under the ``rec_`` group of its inner column with T5 and the credit
counters in the west copy (B8-3, commit ``6d878ba``). Faster long wires from one bank (B8-0) would have to
take 230 to 330 ps out of the end columns' paths, and the router's repair had no reason to do it, since
the slice's view gives those pins slack. The split keeps the same stage and adds 240 flops (the east copy
of the shared fields, ``tick`` and ``rst_n``).

The credit and event outputs of the slices then missed the flat rule on hold in B8-3 (up to 42.6 ps worse
than alone), which the clock change of run O8 fixed (run record *Eight-slice outline, spine, clock and
chains*).

Not checked
-----------

B8-1 and B8-2 were not signed off, and flat timing was run on B8-2 and B8-3 only. The trials were not
repeated at the final spine height of 44.55 um.
