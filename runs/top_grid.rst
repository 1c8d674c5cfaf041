Top grid under both drop models (GA, GB)
========================================

The top's share of the static drop is 2.0%, from the feed points to the slices' M6 supply pins. Two models
judge it. The project's own check (``make check-ir``, ``make check-ir-floorplan``) puts each slice's current
at its M6 pins as the slice's own grid draws it. The sign-off run loads each slice on its centre line and
reads one terminal per slice at mid-height. On the release 1.1 layouts the own check passed and sign-off
read 2.36% (eight slices, R9) and 4.45% (six slices, C2).

The drop model with each slice on its centre line
-------------------------------------------------

``make check-ir-floorplan IR_LOAD=centre`` runs the own solver with the sign-off run's load: each slice's
current on the M6 pins at the slice's centre x. It prints the drop at the node nearest each slice's
middle, where the sign-off run reads the slice, as well as the worst node along the line. On the R9 layout
it tracks the sign-off run slice by slice:

.. list-table:: R9 layout, eight slices, drop at each slice's middle (%)
   :header-rows: 1

   * - Rail, slice
     - Sign-off run R9
     - Own solver, centre line
   * - VDD, ``g_slice[1]``
     - 2.356
     - 2.386
   * - VDD, ``g_slice[2]``
     - 1.054
     - 0.883
   * - VDD, ``g_slice[6]``
     - 1.455
     - 1.392
   * - VSS, ``g_slice[0]``
     - 1.161
     - 1.345
   * - VSS, ``g_slice[2]``
     - 2.352
     - 2.432
   * - VSS, ``g_slice[6]``
     - 2.112
     - 2.187

The worst node along each line lies at the slice's south or north edge, 45 um from the nearest VSS pad row,
and reads up to 3.00% (VSS) on R9. Sign-off does not read that node.

Cause
-----

Each slice's current leaves a narrow line and must spread east and west to pad columns up to 25 um away.
The M9 straps run north and south, so that spreading falls to M8. The released eight-slice grid had M8
straps only over the slices' M6 pins, 0.488 um wide, 0.096 um from the other net's strap over the pin
beside it. The six-slice grid had no M8 over the slices.

Those straps also break the deck. The kit's deck, run on a test layout of two such straps 20 um long, flags
their gap as ``M8.S.6`` and ``M8.S.8`` (1.0 um between long M8 edges), and R9's report holds 199 markers
of each at the slices' pin pairs. Sign-off passes them, because a stock block has both classes. The same
test passes a 2.0 um strap 1.0 um from a 0.488 um one, or from another 2.0 um strap, and flags a 2.0 um
strap 0.6 um from a 0.488 um one. The test layout is written by ``tests/cases/m8_spacing.py``::

    $PYTHON_EXE tests/cases/m8_spacing.py m8.gds
    klayout -b -r $FLOW_HOME/platforms/asap7/drc/asap7.lydrc -rd in_gds=m8.gds -rd report_file=m8.lyrdb \
        -rd top_cell=m8_spacing

.. code-block:: text

   M8.S.6 polygon: (0,0.488;0,0.584;20,0.584;20,0.488)
   M8.S.8 polygon: (30,0.488;30,1.088;50,1.088;50,0.488)
   M8.S.8 polygon: (0,0.488;0,0.584;20,0.584;20,0.488)

Grids
-----

Both grids take the same rules at six and eight slices (``flow/bfd_top/pdn.tcl``).

* Grid A removes the straps over the pins. Each free band between two pin pairs (4.728 um) takes one M8
  strap of 2.0 um, the deck's largest width, 1.364 um from the pins on both sides, of alternate nets from
  band to band. Each strap has a via array (14 x 18 cuts) at every M9 strap of its net that crosses it:
  26 straps and 910 vias a slice. The via stacks from M9 to the pins keep four columns.
* Grid B is grid A with up to 16 columns in each via stack from M9 to a pin, where the slice's current
  enters the grid. The top routes no signal on M7 over the slices (0 of 31,933 um on R9), so the wider M7
  pads cost no used track.

Results
-------

Floorplan figures are ``make check-ir-floorplan`` (pins) and the same with ``IR_LOAD=centre``, on each
grid's floorplan with the slices' current alone. Sign-off figures are ``signoff run ... --only ir,slack``
on each grid's routed layout, each with its own ``--out``.

.. list-table:: Top's share of the drop (%), VDD / VSS, limit 2.0
   :header-rows: 1

   * - Grid, engine
     - Own check, current at the pins
     - Centre line, at the slices' middles
     - Centre line, worst node
     - Sign-off ``ir``, worst slice
     - Sign-off ``slack``
   * - Released, eight slices (R9)
     - 0.846 / 1.389
     - 2.386 / 2.432
     - 2.438 / 3.004
     - 2.356 / 2.352
     - pass
   * - Released, six slices (C2, I1)
     - 1.55 / 1.94
     - \-
     - \-
     - 4.45 / 4.42
     - pass
   * - A, eight slices
     - 0.640 / 1.230
     - 1.876 / 1.901
     - 2.066 / 2.657
     - 1.825 / 1.800
     - pass, +40.4 ps, hold +1.1 ps
   * - A, six slices
     - 0.656 / 1.195
     - 1.871 / 1.901
     - 2.092 / 2.657
     - 1.805 / 1.801
     - pass, +28.0 ps, hold +4.2 ps
   * - B, eight slices
     - 0.617 / 1.185
     - 1.736 / 1.757
     - 1.963 / 2.554
     - 1.428 / 1.502
     - fail, -45.7 ps
   * - B, six slices
     - 0.634 / 1.150
     - 1.730 / 1.758
     - 1.990 / 2.554
     - 1.434 / 1.503
     - pass, +25.4 ps, hold +4.2 ps

Grid B lowers both models most, but its eight-slice layout misses setup by 45.7 ps at SS (165 ends, from
``evt_ready`` into ``u_evt_queue.read_index``). The wider stacks changed the placement and the clock tree,
in the flow's own timing the reference register of the port budgets moved to a scan-end register clocked
at 840 ps, 95 ps after the queue's registers, and the input path carries 180 ps of hold buffers. Grid A's layouts are timed exactly as the released ones (+40.4 ps and +1.1 ps at eight
slices, +28.0 ps and +4.2 ps at six), so grid A is the grid of both engines. Its sign-off drop keeps 0.175
points of margin at eight slices and 0.195 at six, and the own check keeps 0.77 and 0.81 points on VSS.

Not checked
-----------

Current density and electromigration were not checked. The worst nodes along the centre line, at the
slices' edges, stay above 2.0% in both grids, and sign-off does not read them. The solver reads M8 and M9
at M7's sheet resistance. Only the deck's M8 spacing rules were tried on a test layout, not the whole deck;
the whole deck runs in each sign-off.
