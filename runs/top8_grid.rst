Eight-slice grid and feed points (G8)
=====================================

The project's own drop check (``scripts/ir_drop.py``, run record *Top IR drop with the slices' current at
their pins*) solves the top's grid with each slice's current at its M6 supply pins, from the slice's own
power run, and adds the slice's own drop. At six slices its VSS share kept 0.06 points of margin (I1). At
eight slices the die is 228 um wider and ends 43.8 um east of the last VSS pad column (review finding E3).

The released grid at eight slices
---------------------------------

On the first routed eight-slice top (layout O8-0, 40.50 um spine, the six-slice grid), with the top's cells
from a power run of that layout:

.. code-block:: text

   PASS bfd_top VDD top share 1.537% (limit 2.0%) at g_slice[4].u_slice pin (761.868, 8.457) M6
   PASS bfd_top VSS top share 1.947% (limit 2.0%) at g_slice[6].u_slice pin (989.772, 8.073) M6
   PASS bfd_top VSS total 2.428% (limit 3.0%): 1.947% to the pins and 0.481% inside the slice

The worst VSS pin lies at the die's south-east corner, 40 um east and 42 um south of the nearest VSS pad.
The margin is 0.053 points.

Trials
------

Three changes were tried on that layout with the same solver, loads and slices:

.. list-table::
   :header-rows: 1

   * - Change
     - VDD top share
     - VSS top share, worst pin
   * - None
     - 1.537%
     - 1.947%, ``g_slice[6]`` at (989.8, 8.1)
   * - Feed points also under the pads that straddle the die's east and north edges (120 VSS pads
       instead of 114)
     - 1.537%
     - 1.937%, ``g_slice[0]`` at (226.3, 8.1)
   * - M8 straps of 0.488 um run across the whole die on the released 10 um pitch (``--m8-across
       --widen M8=0.305``), a model only
     - 0.840%
     - 1.554%, ``g_slice[6]`` at (921.9, 8.1)
   * - M8 straps of 1.6 um across the whole die (``--m8-across``), a model only
     - 0.586%
     - 1.235%, ``g_slice[6]`` at (921.9, 8.1)

Pads at the die's edges only move the worst pin to the south-west corner of ``g_slice[0]``, 50 um from
both its nearest VSS pad row and column, as at six slices. Almost all of the drop lies in the M9 straps
over the slices, which carry a pad's current only along themselves. M8 across the slices spreads it east
and west. The models ignore that an M8 strap of one net over the other net's pin blocks the via stack
there, which is why M8 over the slices was dropped at six slices.

Grid
----

The grid stage now puts an M8 strap over each M6 supply pin of every slice, of the same net and as long as
the pin (432 straps at eight slices, commit ``6d878ba``). Each strap covers its pin and grows 0.2 um away
from the other net's pin beside it, so it is 0.488 um wide, under the 0.5 um at which the deck's wide
spacing applies, and the pair's straps keep the pins' 0.096 um gap. The straps follow the pins found on
each placed slice, so they lie on the 5.4 um pitch of their net's pins in both row orientations. The via
stacks from M9 to the pins land on them where the M9 straps cross. The six-slice top keeps its released
grid.

Results
-------

``make TOP_CONFIG=bfd_top8 check-ir-floorplan`` on the grid stage's DEF, with feed points written from it
and the slices' current alone:

.. code-block:: text

   PASS bfd_top VDD top share 0.846% (limit 2.0%) at g_slice[4].u_slice pin (759.168, 8.457) M6
   PASS bfd_top VDD total 1.285% (limit 3.0%): 0.846% to the pins and 0.439% inside the slice
   PASS bfd_top VSS top share 1.389% (limit 2.0%) at g_slice[6].u_slice pin (921.874, 8.073) M6
   PASS bfd_top VSS total 1.871% (limit 3.0%): 1.389% to the pins and 0.481% inside the slice
   PASS ir drop, slices only on the floorplan grid

The released grid on the same floorplan read 1.534% (VDD) and 1.942% (VSS). ``make TOP_CONFIG=bfd_top8
check-ir-floorplan-fails`` removes the 3,888 vias over ``g_slice[0]`` and is refused:

.. code-block:: text

   FAIL bfd_top VDD: g_slice[0].u_slice draws 60.585 mA from nodes cut off from every feed point
   FAIL ir drop, slices only on the floorplan grid

On the routed top O8-2 with the top's cells (17.64 mW) from the power step of its sign-off:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top share (limit 2.0%), margin
     - Total (limit 3.0%), margin
     - Top's cells (limit 3.0%)
   * - VDD
     - 0.846%, 1.154 points
     - 1.286%, 1.714 points
     - 1.000%
   * - VSS
     - 1.389%, 0.611 points
     - 1.871%, 1.129 points
     - 1.325%

Not checked
-----------

The solver reads M8 and M9 at M7's sheet resistance, as in I0 and I1, because the kit gives them none.
Current density and electromigration were not checked, and the slices' power is that of the typical
corner. Sign-off's own ``ir`` check loads each slice on its centre line and is judged in the sign-off run.
