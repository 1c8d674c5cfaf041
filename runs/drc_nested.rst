Top M4.W.3 markers on the nested SRAMs (D1, D2)
===============================================

Each slice holds seven SRAMs. Their supply pins are M4 bars 0.096 um high across the macro, every
0.384 um, and the slice's SRAM grid reaches them from M5 straps through V4 vias. Each of those vias lands
on an M4 pad of 120 x 96 nm, which lies on a bar. The SRAMs have no layout in the kit and are empty cells
in the slice GDS. Sign-off draws a black box's LEF pins only for macros placed in the database of the level
that it checks, so at the slice level the bars are drawn under the pads, and at the top they are not.

The top's sign-off drc (run R4) fails on 13,585 ``M4.W.3`` markers ("M4 vertical width may not be an
even integer multiple of its minimum width"), and ``make check-drc-nested`` holds all of them inside the
SRAM footprints. The slice's own run passed drc with no such marker, but it checks 66 of its 330 windows of
10 um. This run shows what each marker is, and whether the slice's run looked at the same places.

Method
------

``scripts/drc_nested_map.py`` reads only the files of the last runs. It maps each marker of the top into
slice coordinates (slice placements and orientations from the top's final DEF), then into its SRAM (SRAM
placements from the slice's final DEF, sizes and supply bars from the SRAM LEFs), and finds the bar that it
lies on and the slice via pad whose side it is. It reads the extent of each window GDS of the slice's run
with KLayout (M3 and M5 for x, M2 and M4 for y), takes 0.6 um of margin off each side, and for every marker
position inside a window it looks at the merged M4 shape there in that window's GDS and counts the rule's
items in the window's report. It fails on a missing input or on a marker that is not a pad on a bar.
You run it with::

    $PYTHON_EXE scripts/drc_nested_map.py build/signoff/bfd_top/drc/violations.txt \
        --top-def build/flow/bfd_top/final.def --slice-def build/flow/bfd_slice/final.def \
        --slice-drc build/signoff/bfd_slice/drc \
        --sram-lef $FLOW_HOME/platforms/asap7/lef/{fakeram_256x128,fakeram_256x64,fakeram7_64x256}.lef

Results
-------

Two lines of the top's report show the pattern:

.. code-block:: text

    M4.W.3 745.728 6.384 745.728 6.48
    M4.W.3 745.608 6.384 745.608 6.48

They are the east and west sides of one pad, 120 nm apart and 96 nm high. In ``g_slice[4].u_slice``
(placed at x = 549.504 um, R0) they lie at x = 14.232 and 14.352 um of the wheel SRAM, on its VDD bar
from y = 4.224 to 4.320 um. Alone, the pad's 96 nm sides are four times the 24 nm minimum width of M4,
and the pad is narrower than 481 nm, so the rule flags both sides. With the bar under it, the merged
shape is as long as the bar and the rule does not apply.

.. code-block:: text

    M4.W.3 markers of the top by nested SRAM, in slice coordinates
    SRAM                                 master           orient markers slices   VDD   VSS off bar pad edges  pads
    u_rx_in.u_lookup.u_hash_mem0.u_mem   fakeram_256x64   N          464      3   228   236       0       464   166
    u_rx_in.u_lookup.u_hash_mem1.u_mem   fakeram_256x64   FN         450      3   216   234       0       450   222
    u_state_port.u_state_mem.u_mem       fakeram_256x128  FN        1410      5   684   726       0      1410   609
    u_tx_build.u_template_mem0.u_mem     fakeram7_64x256  FN        3031      6  1434  1597       0      3031   983
    u_tx_build.u_template_mem1.u_mem     fakeram7_64x256  FN        3595      6  1726  1869       0      3595  1260
    u_tx_build.u_tunnel_mem.u_mem        fakeram_256x128  N         2056      5  1004  1052       0      2056   756
    u_wheel.u_wheel_mem.u_mem            fakeram7_64x256  N         2579      6  1164  1415       0      2579   817
    all                                                            13585         6456  7129       0     13585  4813
    Pad sizes (nm): 120 x 96

Every marker is a side of a slice via pad on an SRAM supply bar: 6,456 on VDD bars and 7,129 on VSS
bars, 4,813 pads in slice coordinates, and each pad's net is the bar's. The slice holds 8,194 such pads.
The top's run checks a fifth of its windows, so each SRAM shows markers in three to six of the six slices.

.. code-block:: text

    Marker positions inside the slice run's 66 windows (0.6 um margin taken off each GDS)
    window     SRAM                                 positions bar merged pad alone no M4 merged shapes (nm)       M4.W.3 in lyrdb
    window56   u_rx_in.u_lookup.u_hash_mem0.u_mem          66         66         0     0 16624x96                              0
    window58   u_tx_build.u_template_mem1.u_mem            76         76         0     0 33058x96                              0
    window60   u_tx_build.u_tunnel_mem.u_mem              100        100         0     0 16624x96                              0
    window62   u_tx_build.u_template_mem0.u_mem            76         76         0     0 33058x96                              0
    window64   u_state_port.u_state_mem.u_mem             142        142         0     0 16624x96                              0
    100 positions lie only in a window's margin

Five of the slice's 66 windows cover SRAMs, and 460 of the positions that the top flags lie inside them.
At every one, the window's GDS holds the SRAM's LEF bar on M4, merged with the pad into one shape as long
as the bar (16.624 or 33.058 um by 0.096 um), and the window's report has no ``M4.W.3`` item.

Conclusion
----------

The slice's own run does not find these markers, and so does not count them as the slice's own, because
in its view every pad stands on its bar. The markers at the top come only from the nested SRAMs' bars
being left out. This supports the ``tool:`` row for ``bfd_top:drc:rule/M4.W.3`` in ``signoff/pending``.
``make check-drc-nested`` is unchanged and still holds every marker inside an SRAM footprint.

Not checked
-----------

The deck was not run here. Only the files of the last sign-off runs were read. Hash way 1 and the wheel
SRAM lie in no window of the slice's run, and 100 positions lie only in a window GDS's 0.6 um margin, so
those were not seen at the slice level. They are the same pad on the same kind of bar as the positions
that were seen. The kit's SRAMs have no layout, so whether a real macro's M4 would merge with the pads in
the same way is not known.

D2: the supply bars as the slice's own metal
--------------------------------------------

D1 left every marker to the black box: the pad is legal only with the SRAM's LEF bar under it, and a level
that reads the slice as a hardened block never draws that bar. The slice's final stage
(``flow/bfd_slice/final.tcl``) now draws each supply bar of each SRAM again as an M4 strip of the bar's net,
over the bar: 1,024 strips in the slice. Merged with the strip, each pad is as long as the bar at any level.
The strips lie under the SRAM's own M4 obstruction, where no wire of the slice runs.

The first strips matched the bars exactly. The eight-slice engine's whole sign-off on them (run R11a) had no
``M4.W.3`` marker left, but 206 of ``M4.S.2`` (40 nm between M4 shapes), all inside SRAM footprints:

.. code-block:: text

   fail rule/M4.S.2: 206 of 'Min. horizontal spacing between M4 : 40nm' at (932.57, 310.41) in bfd_top, ...

The kit's SRAM views put some signal pins level with a bar and 24 nm from its end (``wd_in[23]`` of
``fakeram_256x64`` at x = 0 to 0.024 um, level with the VDD bar that starts at 0.048 um). At the top, the
slice's wire to such a pin ends 24 nm from the strip. Each strip therefore starts 40 nm from any signal pin
level with its end: 204 of the 1,024 strips were drawn 16 nm shorter at that end.

The whole runs of both engines on those strips (R11 and R12) ended in SIGNOFF PASS, with no ``M4.W.3`` and
no ``M4.S.2`` marker left. R11's report held 203 markers of ``M4.S.3`` (40 nm tip to tip on adjacent
tracks) inside the SRAM footprints, where R9's held none. Sign-off does not judge that rule, because stock
blocks break it too, but the markers are the strips' own: a pin on the track beside a strip ends 24 nm from
it. Each strip therefore ends 40 nm from any signal pin level with its end or on the track beside it. In
the layout of release 1.2, 406 of the 1,024 strips are 16 nm shorter at that end, the rest are as long as
their bars, and every pad still lies on its strip. The release runs R13 to R15 are on these strips.

Drawn at the grid stage instead, the same strips moved the placement: the final DEF then differed in
53,024 component lines and in the count of nets (44,704 against 44,720), so the strips were moved to the
final stage, after routing.

``scripts/def_compare.py`` compares the slice's final DEF with release 1.1's, line by line outside
``SPECIALNETS``, and shape by shape inside it. It fails on any other difference, on a removed supply shape
and on an added one outside the SRAM footprints or on another layer. ``make def-compare-fails``, which CI
runs, shows it refusing a case with a moved cell and a strip that runs out of its macro. On the slice of
release 1.1 (commit ``943f9ec``, rebuilt byte for byte to its GDS) against this one::

    make check-slice-def-change REFERENCE_DEF=<release 1.1>/bfd_slice/final.def

.. code-block:: text

   def compare: components, pins and signal nets equal (1301469 lines)
   def compare: supply shapes: 0 removed, 1024 added, 1024 of them M4 inside the 7 macro footprints
   def compare: PASS only supply metal inside the macros differs

The netlist, placement and routing are the released ones. The slice's Liberty views and abstract came out
byte for byte equal to release 1.1's (equal SHA-256 to the inputs of run R9). Its whole sign-off run R10,
on the shortened strips, ended in SIGNOFF PASS, and every figure but the setup slack equals the recorded one: setup moved from
+5.6 ps to +5.0 ps at SS, on the same ``evs_ready`` path. The strips are the only change in the layout, so
the 0.5 ps come from them through sign-off's extraction; which wire they couple to was not traced. The new figure was recorded (``signoff run signoff/bfd_slice.toml --record --only slack``).

``make check-drc-nested`` now expects no marker of ``M4.W.3`` at all, inside an SRAM or not. Run on the
report of R9, from the release 1.1 slice, it fails:

.. code-block:: text

   black boxes: 8 slices, 56 SRAM footprints
   black boxes: 16708 markers of M4.W.3 inside the SRAMs, 0 outside
   FAIL M4.W.3 marker at (554.016, 263.718) lies inside an SRAM
