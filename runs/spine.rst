Spine height for three slice columns (SP1 to SP3)
=================================================

The spine between the two slice rows of ``bfd_top`` was sized at 45 um when the engine had four slice
columns, for about 900 east-west wires in its west half on M2, M4 and M6 (implementation plan, Floorplan,
Top). With six slices the engine has three columns, and the spine stands at 45.09 um (167 rows). These runs
measure how much of the spine the routed top uses and try two narrower spines through global routing.

Method
------

``scripts/spine_tracks.py`` reads a routed DEF of the top, finds the spine between the slice rows and
counts, at a set of vertical cuts, the routed signal wires that cross each cut inside the spine. It counts
them per layer against the horizontal tracks inside the spine, less the tracks under the M6 supply straps.
The cuts stand between the M5 straps, so the small rail via pads on M2 and M4 take no track there. It also
gives the cell area in the spine and sorts the router's congestion report into spine and elsewhere.
You run it on the routed top like this::

    python3 scripts/spine_tracks.py build/flow/bfd_top/final.def \
        --congestion build/flow/bfd_top/8_route_congestion.rpt \
        --lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
              build/flow/bfd_slice/views/bfd_slice.lef

For each trial height the slice and the top's synthesis were copied from ``build/flow`` to
``build/flow-spine`` and touched in stage order, ``spine_height`` was changed for the run only (the
floorplan snaps it to the 0.27 um rows), and ``make BUILD=build/flow-spine FLOW_THREADS=4 top-global``
and ``top-clock`` rebuilt the top. The clock-tree database was then routed globally with the route stage's
own layers and adjustments (M2 0.5, M3 0.4, M4 to M7 0.2), and timed with global-route parasitics before
and after the route stage's repair. The route stage was also run to its end, for the detailed router's
passes. The baseline SP1 was routed globally the same way from the clock-tree database of the routed top,
and gave the same congestion report as the route stage had written.

SP1: the routed top at 45.09 um
-------------------------------

The routed top (``final.def``) uses at most half the free tracks at any cut. The busiest cuts lie between
x = 250 and 350 um, where the record bus to the first column, the transmit stream and the event chain
pass the first channel:

.. code-block:: text

     x (um)     M2 used/free     M4 used/free     M6 used/free    all used/free    use   nets
       96.0     288/1168         302/940          229/605          819/2713      30.2%    819
      200.0     466/1168         370/940          324/605         1160/2713      42.8%   1160
      301.0     557/1168         442/940          346/605         1345/2713      49.6%   1344
      315.5     573/1168         434/940          350/605         1357/2713      50.0%   1357
      430.0     451/1168         413/940          295/605         1159/2713      42.7%   1121
      543.5     430/1168         342/940          235/605         1007/2713      37.1%   1007
      650.0     118/1168         179/940           94/605          391/2713      14.4%    389
      760.0      84/1168         145/940           27/605          256/2713       9.4%    256

    Horizontal tracks per um of spine: M2 25.90, M4 20.85, M6 15.64
    Busiest cut: x 315.5 um, 1357 wires on 2713 free tracks (50.0%)
    Cells in the spine: 2835 um2 of 30319 um2 (9.4%)

The west half therefore carries 819 to 1,357 wires, more than the plan's 900 at its east end. The M6
straps take 100 of the 705 M6 tracks. Cells fill under a tenth of the spine, so the spine height is set
by its wires.

The global router keeps half of M2 and a fifth of M4 and M6 in hand. With that, the spine offers
12.95 + 16.68 + 10.73 = 40.4 tracks per um (M2, M4, M6 with the straps taken out), and the busiest cut
needs 1,357 / 40.4 = 33.6 um. At 45.09 um it fills 75% of that capacity, and M2 alone is at 98% (573 of
584). The router's congestion report already lists 726 gcells in the spine (724 of them horizontal, and
one gcell elsewhere) that exceed the derated capacity by up to 3 tracks, though none exceeds the real
tracks.
The two trial heights were taken from this count: 40.50 um (150 rows, 83% of the derated capacity at
the busiest cut) and 37.53 um (139 rows, 90%). The number of crossing wires did not change with the height
(1,363 and 1,347 at the busiest cut).

SP2 and SP3: narrower spines
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SP1, 45.09 um
     - SP2, 40.50 um
     - SP3, 37.53 um
   * - Die (um), area (um2)
     - 765.72 x 338.85, 259,464
     - 765.72 x 334.26, 255,950
     - 765.72 x 331.29, 253,675
   * - Global-route overflow over the derated capacity, M2 / M4 / M6 (tracks)
     - 731 / 520 / 190
     - 1,227 / 377 / 42
     - 3,516 / 1,443 / 177
   * - Total (M3 included)
     - 1,442
     - 1,646
     - 5,136
   * - Gcell edges short of real tracks
     - 0
     - 0
     - 0
   * - Fullest area of the die
     - 93%
     - 95%
     - 99%
   * - Overflow after the route stage's repair (tracks)
     - 838
     - 1,531
     - 4,944
   * - Spine gcells over the derated capacity after repair, worst excess
     - 724, 3
     - 1,227, 4
     - 3,262, 5
   * - Busiest cut, wires on free tracks
     - 1,357 on 2,713 (50.0%)
     - 1,363 on 2,439 (55.9%)
     - 1,347 on 2,266 (59.4%)
   * - Worst setup at global route, before repair (ps)
     - -7.7
     - -61.4
     - -61.6
   * - Total negative setup slack before repair (ps)
     - -19.4
     - -371.2
     - -415.5
   * - Worst setup into the slice pins before repair (ps)
     - -5.2
     - +54.5
     - -17.8
   * - Worst setup into the spine registers before repair (ps)
     - +39.6
     - +51.6
     - +20.0
   * - Worst setup after repair (ps)
     - +28.5
     - +42.4
     - +24.0
   * - Worst hold before and after repair (ps), hold buffers
     - -16.8, +12.8, 4,272
     - -9.2, +10.4, 2,191
     - -31.2, +10.5, 4,551
   * - Detailed router violations by pass
     - 3,291, 670, 170, 59, 44, 0
     - 3,452, 731, 236, 95, 74, 0
     - 3,931, 1,011, 295, 134, 112, 0

Setup is at SS and hold at FF, with global-route parasitics. In all three runs the worst setup path before
repair is the hash stage's loop in the west region (``u_rx_hash.hs_data`` through a chain of eight
buffers back to itself), not a spine path. The west region is as high as the die, so its placement changes
with the spine, and at 40.50 and 37.53 um that loop came out 54 ps longer. Repair met it with sizing and
864 buffers in SP2. The paths into the slice pins and into the spine registers were better at 40.50 um
than at 45.09 um, because the record bus runs 4.6 um less from the bank to the north row.

SP3 is past the knee. Its overflow over the derated capacity is 3.6 times that of SP1, the fullest area
reaches 99% and the record-bus pins into the slices lose 12 ps before repair.

Conclusion
----------

A spine of 40.50 um (150 rows) can replace 45.09 um. It routes globally with no gcell edge short of
tracks, its overflow over the router's derated capacity is 14% above the present spine's (all of it in the
spine, at most 4 tracks a gcell), the detailed router clears it in the same number of passes, and setup
after the route stage's repair is +42.4 ps against +28.5 ps. The die becomes 765.72 x 334.26 um
(255,950 um2, 3,515 um2 less, 2.29:1), which keeps within the engine's area goal of 259,500 um2. At
37.53 um the spine already uses most of the reserve that the router keeps on M2 and M4. The flow still
sets 45.09 um, and the change is only proposed here.

Not checked
-----------

The trials stop after the route stage. The ECO stage, extraction, sign-off (drc, lvs, ir), flat timing
and the hold figures at FF after extraction were not run at 40.50 um. The static drop was not judged,
although the shorter die has 67 M8 straps in the top's mesh instead of 68. The floorplan checks (``make
check-channels`` and the target check) were not run on the trial databases. The plan's figure of about
900 wires for the spine's west half was not corrected.
