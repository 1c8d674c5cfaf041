Top IR drop with the slices' current at their pins
==================================================

The top's grid is a mesh of M8 and M9 straps, 1.6 um wide and 10 um apart for each net. Over the slices
there are only the vertical M9 straps, which reach every M6 pin strap of the slice below through a via
stack (M6 to M9) at each crossing. The horizontal M8 straps run only over the west region and the four
spine rows. The top is fed at the chip's bumps, 16 um pads every 50 um for each rail, taken as points on
the M9 strap under each pad. The plan (section Power) shares the 3% static drop out as 1.0% inside the slice
and 2.0% from the feed points to the slice pins.

The sign-off run loads each slice as one load on its pins' centre line and reads 6.24% (VDD) and 5.50%
(VSS). Its ``ir`` items stand as a ``tool:`` row, and this check is the project's own figure beside it. You
run it with ``make check-ir`` and see it refuse a broken grid with ``make check-ir-fails``. It writes the
log and the 2,000 worst nodes of each rail under ``build/flow/ir/``.

Method
------

``scripts/ir_drop.py`` reads both routed DEFs and turns every special wire and via of a net into resistors.
Points on a wire are chained along it at the wire's width, and a via counts its cuts in parallel. Each net
is solved for the drop at every node by conjugate gradients, and the current drawn from the feed points
must equal the load within 1 ppm.

The slice is solved first, alone, with its M6 pin straps held at the supply. The current that each M5-M6
via then draws from a pin is that pin point's load. This is the slice's own layout, so the load follows the
slice's cells and SRAMs and not a centre line. The same solve gives the slice's own worst drop. At the top,
the slice's M6 pins from its abstract are added as wires, each copy placed and flipped as its instance is,
with these loads at the transformed points. The top's own cells load the M1 rail of the net at their edge,
at their centre.

A node that carries current but reaches no feed point, a powered cell on no rail, a missing file, a DEF
section that is missing or cut off, or a statement of a special net that the reader does not know fails the
check.

Inputs
------

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - Sheet and via resistance
     - The kit's ``setRC.tcl`` at each layer's minimum width from the technology LEF, as the sign-off run
       sets them: M1 1.268, M2 0.832, M3 0.654, M4 0.487, M5 0.463, M6 0.38, M7 0.401 ohm a square. V1 to
       V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm a cut.
   * - M8, M9 and V9
     - The kit gives none. The sign-off run (its ``ir`` script) uses M7's 0.401 ohm a square and 6.3 ohm a
       cut, and so does this check. The extraction rules' 8.4e-3 and 8.9e-3 kohm/um at 0.04 um give 0.338
       and 0.356 ohm a square, so these figures are about 15% pessimistic on M8 and M9.
   * - Slice current
     - Per-instance power of the slice's own sign-off run, plus 2.0 mW for each SRAM from the slice's
       limits, 42.25 mW in all. Every copy carries this figure, because the top run lists its slices at 0 W
       and its ``ir`` step also uses 42.25 mW each.
   * - Top cells
     - Per-instance power of the top's sign-off run, 15.42 mW.
   * - Supply and feed points
     - 0.7 V as in the sign-off run's ``ir`` report, and the feed points of the top's power settings.

Results
-------

The check fails on both rails. The worst pins lie on the bottom pin rows of the south slices, furthest from
the pad rows.

.. list-table:: As routed, feed points as configured
   :header-rows: 1

   * - Rail
     - Top share (2.0%)
     - Worst pin
     - Slice's own
     - Total (3.0%)
     - Top cells (3.0%)
   * - VDD
     - 3.150%
     - ``g_slice[4]`` (693.970, 8.457)
     - 0.523%
     - 3.673%
     - 1.094% at (46.278, 146.070)
   * - VSS
     - 5.066%
     - ``g_slice[4]`` (551.184, 8.073)
     - 0.569%
     - 5.636%
     - 1.569% at (53.838, 145.800)

.. list-table:: Top share at each slice's worst pin
   :header-rows: 1

   * - Instance
     - VDD
     - VSS
   * - ``g_slice[0]``
     - 2.695%
     - 3.533%
   * - ``g_slice[1]``
     - 2.633%
     - 2.741%
   * - ``g_slice[2]``
     - 2.064%
     - 4.087%
   * - ``g_slice[3]``
     - 2.005%
     - 3.461%
   * - ``g_slice[4]``
     - 3.150%
     - 5.066%
   * - ``g_slice[5]``
     - 3.038%
     - 4.752%

The slice's own solve reads 0.523% and 0.569%, against 0.49% and 0.56% in its sign-off run. With each
slice's current put on its pins' centre line, as the sign-off run does, this solver reads 6.81% (VDD, at
``g_slice[0]``) and 7.33% (VSS, at ``g_slice[4]``), and orders the slices as the sign-off run does. Its
figures are at the worst pin node, while the sign-off run reads one terminal at mid-height, so they are
somewhat higher. Spreading the current over the pins thus halves the VDD figure but does not bring either
rail within 2.0%.

Cause
-----

Almost all of the drop is in the M9 straps. At the worst VSS pin, 35.25 mV of the 35.47 mV is already
there at the M9 node of the stack above it. The stack from M9 to M6 adds about 0.2 mV and the M6 pin
about 0.1 mV. Over the slices, a pad's current can only run along its own M9 strap, because there is no M8
across them, and only every fifth strap of a net has pads. The VSS pad rows start at y = 50 um, so the
south pin rows are fed from more than 40 um away. Wider M9 straps alone are not enough.

Fix
---

Run the M8 straps of both nets across the whole top, over the slices too, with the M8-M9 via array of
today's crossings (14 x 14 cuts) at every new crossing of the same net (2,010 for VDD, 1,945 for VSS). M8 is
free there, since the slices route up to M6 and the top up to M7. Then make the M8 and M9 straps 3.2 um
wide, which needs the two nets' straps of each 10 um period 5 um apart instead of 3.2 um. The feed points
follow the straps when they are generated again. The predictions below come from the same solver on the
changed grid (``--m8-across`` and ``--widen``), with strap centres, via arrays, feed points and loads kept
as they are.

.. list-table:: Grid changes, top share and total
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - As routed
     - 3.150% / 3.673%
     - 5.066% / 5.636%
   * - M9 3.2 um
     - 2.597% / 3.120%
     - 3.786% / 4.355%
   * - M8 across
     - 1.374% / 1.897%
     - 2.400% / 2.969%
   * - M8 across, M8 and M9 2.4 um
     - 1.045% / 1.568%
     - 1.734% / 2.303%
   * - M8 across, M9 3.2 um
     - 1.124% / 1.646%
     - 1.618% / 2.188%
   * - M8 across, M8 and M9 3.2 um
     - 0.858% / 1.381%
     - 1.379% / 1.948%

The last row is the proposal. It leaves 0.62% of margin on VSS, the worse rail. The flow's grid script has
not been changed yet, so the check fails until the grid is rebuilt with it.

Bad input
---------

``make check-ir-fails`` removes the 2,322 M6-M7 and M7-M8 vias over ``g_slice[0]`` from the routed top and
runs the check on that copy. It fails as it must::

    FAIL bfd_top VDD: g_slice[0].u_slice draws 60.356 mA from nodes cut off from every feed point
    FAIL bfd_top VSS: g_slice[0].u_slice draws 60.356 mA from nodes cut off from every feed point
    FAIL ir drop

Open points
-----------

The feed points in the top's power settings do not match the routed top. From today's DEF the feed point
script puts the VDD pads on the straps at x = 25.2, 75.2, 125.2 um and so on, while the settings hold 25.2,
65.2, 125.2, 165.2 um, which are 40 and 60 um apart (VSS likewise). With points generated again from the
DEF, the routed grid reads 2.784% (VDD) and 3.841% (VSS). With the proposed grid it reads 0.804% and
1.354%. The check uses the settings as they stand, which the sign-off run also reads.

Electromigration was not checked, and the slices' power is the typical corner's, as in the sign-off runs.
The run takes about a minute.

I1: the widened M9 mesh on the final top
----------------------------------------

The runs above (I0) read the routed top of sign-off run R4. The proposed M8 over the slices was tried in
the grid generator and dropped: the slices' M6 pin straps run in the same direction as M8, so a pin under
an M8 strap of the other net got no via stack, and M7 straps in the slices' grid were not drawn at all.
The top's M9 straps were made as wide and close as the deck allows instead, 2.0 um every 6 um for each
net (1.6 um every 10 um before), and ``make top-power`` now writes the feed points from the routed top
with a point row on every strap under each 16 um pad. M8 is unchanged.

I1 is ``make check-ir`` on the top of sign-off run R6 (commit ``2988431``, 40.50 um spine), with the
per-instance power of runs R5 and R6:

.. code-block:: text

   PASS bfd_top VDD top share 1.547% (limit 2.0%) at g_slice[4].u_slice pin (761.868, 8.457) M6
   PASS bfd_top VDD total 1.986% (limit 3.0%): 1.547% to the pins and 0.439% inside the slice
   PASS bfd_top VSS top share 1.937% (limit 2.0%) at g_slice[0].u_slice pin (226.266, 8.073) M6
   PASS bfd_top VSS total 2.418% (limit 3.0%): 1.937% to the pins and 0.481% inside the slice
   PASS ir drop

.. list-table::
   :header-rows: 1

   * - Figure
     - I0 (R4 grid)
     - I1 (R6 grid)
   * - Top's share, VDD / VSS
     - 3.150% / 5.066%
     - 1.547% / 1.937%
   * - Total, VDD / VSS
     - 3.673% / 5.636%
     - 1.986% / 2.418%
   * - Sign-off's ``ir``, each slice on its centre line, VDD / VSS
     - 6.24% / 5.50%
     - 4.45% / 4.42%

``make check-ir-fails`` refused the grid without the via stacks over ``g_slice[0]`` on the same layout.
VSS keeps only 0.06 points of margin on the top's share, at the south-west corner of ``g_slice[0]``,
whose nearest VSS pad row is 50 um up. The feed points were not moved, and the slice current was not
lowered. Not checked: current density, and any corner but the typical one of the power runs.
