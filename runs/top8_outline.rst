Eight-slice outline, spine, clock and chains (O8-0 to O8-2)
===========================================================

These runs lay out the eight-slice engine ``bfd_top8`` from its first floorplan to the layout that is
signed off, with ``make TOP_CONFIG=bfd_top8 top-final`` at 8 threads. They decide the spine's height
(review finding E4), the clock of the slice pins, and the top's chain count (E5). The record bank's form
was decided in the trials B8-0 to B8-3 (run record *Record bank for four columns*), and O8-0 is the
layout of B8-3.

Outline
-------

The floorplan places the released slice (216.216 x 146.88 um) in four columns on each side of the spine,
the south row R0 and the north row MX. The widest column pitch on the 0.432 um grid within the 12 um
channel limit is 228.096 um, so the channels are 11.880 um:

.. code-block:: text

   floorplan: 8 slices in 4 columns, pitch 228.096 um, channels 11.880 um
   floorplan: die 993.816 x 338.310 um (2.94:1)

The die is 93.312 + 3 x 228.096 + 216.216 = 993.816 um wide and 2 x 146.88 + 44.55 = 338.31 um high,
336,218 um2 against the goal of at most 337,000 um2, at 2.94:1.

Spine height
------------

The spine was first laid out at the released 40.50 um (150 rows). ``scripts/spine_tracks.py`` counted the
routed wires across it at cuts every 50 um, as runs SP1 to SP3 did for three columns (run record *Spine
height for three slice columns*). The router keeps half of M2 and a fifth of M4 and M6 in hand, which
leaves 40.4 usable tracks per um of spine. At 40.50 um (O8-0) the busiest cut, x = 450 um between the west
copy of the bank and the centre, carried 1,489 wires, 91% of its 1,636 usable tracks, where SP3 at 90% was
past the knee for three columns. SP2's 83% needs 1,489 / (0.83 x 40.4) = 44.4 um, which the rows of
0.27 um make 44.55 um (165 rows). The largest spine within the area goal is 45.09 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - O8-0, 40.50 um
     - O8-2, 44.55 um
   * - Die (um), area (um2)
     - 993.816 x 334.26, 332,190
     - 993.816 x 338.31, 336,218
   * - Gcell edges over the derated capacity at global route
     - 6,484
     - 2,157
   * - Spine gcells in the congestion report, worst excess (tracks)
     - 4,760, 6
     - 1,494, 5
   * - Busiest cut: wires (nets) on free tracks
     - 1,489 (1,447) on 2,439
     - 1,601 (1,548) on 2,678
   * - Busiest cut's share of the usable tracks
     - 91%
     - 89%
   * - Detailed router violations at the end
     - 0
     - 0

At 44.55 um more nets cross the busiest cut than at 40.50 um (the router spreads them over the new
rows), so its share of the usable tracks fell only to 89%, but the overflow over the derated capacity fell
to a third. The congestion map of the global route was read before each detailed route: every entry lies
in the spine, horizontal, between x = 92 and 807 um.

Clock of the slice pins
-----------------------

Flat timing of O8-0 (the layout of B8-3) met the 20 ps rule on every setup path, but not on the hold of
the slices' outputs. The slices' port registers were clocked 64 to 95 ps before the spine registers that
capture them (launch / capture arrival, func, SS):

.. code-block:: text

   g_slice[2].u_slice | credit | func | ss | 732.8 / 332.2 | 48.3 / 90.9 | 847.6 / 942.0, +94.4
   FAIL g_slice[2].u_slice credit func ss hold: 42.6 ps worse flat than alone
   FAIL g_slice[4].u_slice credit func ss hold: 26.8 ps worse flat than alone

The plan has the spine registers and the slices' port registers clocked within 30 ps. O8-1 bounded the
top's whole tree with the tree builder's skew limit of 30 ps, on the 44.55 um spine. Its latency rose
from 552 to 949 ps to 650 to 1,065 ps, and the credit and event hold still read 27.8 and 25.9 ps worse,
so the bound was dropped. O8-2 puts two BUFx4 ahead of each slice clock pin after the tree is built
(``slice_clock_buffers`` in ``flow/bfd_top/setup.tcl``), and carries the grid of run G8 (run record
*Eight-slice grid and feed points*). In O8-2 every slice
port path of every instance is flat at least as good as the slice alone, in both modes and at both
corners (run F8, run record *Flat timing of the engine*). At six slices the same skew was +30 to +55 ps
and F4 met the rule, so the six-slice top keeps its tree as released.

Chains
------

The top's own flops are 8,509 at eight slices: 8,269 in the first floorplan with one bank, and the 240 of
the bank's east copy. Fourteen chains of 600 hold 8,400, so the top has 15 chains, and the stitch gave 14
of 568 flops and one of 557. The 304 registers at the slice chains' ends stay plain flops outside these
chains:

.. code-block:: text

   flow: 8509 flops swapped to scan flops
   flow: 304 flops kept plain
   flow: chain 152 has 568 flops

Each slice chain holds its 567 (or 551) flops and its two end registers, 569 at most between the engine's
scan ports.

Not checked
-----------

O8-0 and O8-1 were routed and timed flat, and not signed off. The spine was not tried between 44.55 and 45.09 um.
