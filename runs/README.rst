Runs
====

Each row is a run that decided something. Setup and hold are at SS and FF with 5% OCV, 10% on the SRAMs and
30 ps / 8 ps uncertainty, from placement parasitics and ideal clocks unless the stage says otherwise. Cell
counts are synthesized cells (buffers included) and, after placement, placed instances without taps and
fill. A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - S1
     - slice
     - synthesis
     - -245 (estimate)
     - -32,070
     - \-
     - \-
     - \-
     - 37,490
     - `first_synthesis.rst`
   * - S2
     - top
     - synthesis, 8 and 6 slices
     - \-
     - \-
     - \-
     - \-
     - \-
     - 32,768 / 30,159
     - `sizing.rst`
   * - P1
     - top
     - detailed placement, 6 slices, with and without fences
     - +42.6 to +73.6
     - 0
     - \-
     - \-
     - \-
     - 38,345
     - `top_fences.rst`
   * - P2
     - slice
     - detailed placement
     - +68.3
     - 0
     - \-
     - \-
     - \-
     - 37,463 synthesized, 52.5% utilization
     - `placement.rst`
   * - P2
     - top
     - detailed placement
     - +80.8
     - 0
     - \-
     - \-
     - \-
     - 29,200 synthesized, 75.7% utilization
     - `placement.rst`
   * - T1
     - slice
     - clock tree and route, trial on an earlier RTL
     - +4.9 after the tree
     - \-
     - +5
     - \-
     - 1
     - about 4,000 hold buffers
     - `placement.rst`
   * - R1
     - slice
     - routed, first whole sign-off
     - +21.1 (own extraction)
     - 0
     - +3.3
     - none
     - 82 V1.S.3, 1 router
     - about 4,900 hold buffers
     - ``layout.rst``
   * - R2
     - slice
     - routed, ECO, whole sign-off (SIGNOFF PASS)
     - +33.4
     - 0
     - +10.4
     - none
     - 0
     - 37,459 synthesized, 46,911 placed
     - ``layout.rst``, ``signoff_bfd_slice.txt``
   * - R3
     - top
     - routed against the slice views
     - +58.3 (own extraction)
     - 0
     - +11.9
     - none
     - 0 (router)
     - 42,517 placed
     - ``layout.rst``
   * - R4
     - top
     - routed, ECO, whole sign-off (fails ``drc`` and ``ir``, both listed)
     - +28.8
     - 0
     - +13.3
     - none
     - 13,585 M4.W.3, all inside nested SRAMs
     - 29,567 synthesized, 44,336 placed
     - ``layout.rst``, ``signoff_bfd_top.txt``
   * - F1
     - flat
     - top with six slices, budget version 1
     - +44.2 worst port path
     - \-
     - +39.2 worst port path
     - \-
     - \-
     - \-
     - ``flat_timing.rst``
   * - F2
     - flat
     - top with six slices, budget version 2
     - +24.4 (inside a slice)
     - 0
     - +12.4
     - \-
     - \-
     - \-
     - ``flat_timing.rst``
   * - F3
     - flat
     - the layouts of R2 and R4
     - +22.9 (inside a slice)
     - 0
     - +10.6
     - \-
     - \-
     - \-
     - ``flat_timing.rst``

   * - H0 to H2
     - both
     - routed, ECO, trials of the hold treatment
     - slice +36.2, top +56.8 (own extraction)
     - 0
     - +6.0, +5.1
     - none
     - 0 (router)
     - hold cells 5,609 to 228 a slice, 5,064 to 714 at the top
     - ``hold.rst``
   * - SP1 to SP3
     - top
     - global route, spine of 45.09, 40.50 and 37.53 um
     - +28.5, +42.4, +24.0 after repair
     - \-
     - \-
     - 1,442, 1,646, 5,136 (derated)
     - 0 (router)
     - \-
     - ``spine.rst``
   * - D1
     - top
     - map of R4's M4.W.3 markers onto the slices' SRAMs
     - \-
     - \-
     - \-
     - \-
     - 13,585 markers, 4,813 pads, all on SRAM supply bars
     - \-
     - ``drc_nested.rst``
   * - L1, L2
     - engine
     - latency probe before and after the receive change
     - \-
     - \-
     - \-
     - \-
     - \-
     - worst 261 / 185 cycles, then 6 / 7
     - ``latency.rst``
   * - R5
     - slice
     - routed, ECO, whole sign-off (SIGNOFF PASS), commit ``8b8bbc9``
     - +5.6
     - 0
     - +6.0
     - none
     - 0
     - 37,445 synthesized, 42,581 placed, 389 hold cells
     - ``signoff_bfd_slice.txt``
   * - R6
     - top
     - routed, ECO, whole sign-off (open on ``ir`` and ``drc``, both ``tool:`` rows), commit ``8b8bbc9``
     - +28.0
     - 0
     - +4.2
     - none
     - 12,995 M4.W.3, all on nested SRAM bars
     - 29,358 synthesized, 40,163 placed, 966 hold cells
     - ``signoff_bfd_top.txt``
   * - I0, I1
     - top
     - own static drop check on the grids of R4 and R6
     - \-
     - \-
     - \-
     - \-
     - \-
     - top's share 3.15 / 5.07% (I0), 1.55 / 1.94% (I1)
     - ``ir_drop.rst``
   * - F4
     - flat
     - the layouts of R5 and R6
     - +27.2 (inside a slice)
     - 0
     - +5.5
     - \-
     - \-
     - \-
     - ``flat_timing.rst``

   * - C1
     - both
     - ``make signoff`` from a clean checkout of ``73c89f3``: both levels to GDS, sign-off, flat timing,
       project checks, hand-off; 20 of 20 steps passed in 47 minutes
     - as R5 and R6
     - 0
     - as R5 and R6
     - none
     - as R5 and R6
     - as R5 and R6, GDS byte for byte equal
     - ``release.rst``
   * - M1, M2
     - engine
     - mutant draws of R6 and C1 after the new tests
     - \-
     - \-
     - \-
     - \-
     - \-
     - 27 and 28 of 30, 20 of 20
     - ``tests.rst``
   * - B8-0 to B8-3
     - top, 8 slices
     - routed (B8-1 stopped at global route), record bank trials
     - -24.2 / -11.7 / +0.7 (flow's final report, B8-0, B8-2, B8-3)
     - -830 / -751 / 0
     - +5.1 to +5.5
     - 6,630 / 53,661 / 25,507 / 6,484 gcell edges over the derated capacity
     - 0
     - 32,304 and 33,229 synthesized
     - ``top8_bank.rst``
   * - O8-0 to O8-2
     - top, 8 slices
     - routed: 40.50 and 44.55 um spines, clock of the slice pins, grid
     - +0.7 / +11.0 / +38.0 (flow's final report)
     - 0
     - +5.2 to +6.0
     - 6,484 / 1,717 / 2,157 gcell edges over the derated capacity
     - 0
     - 33,229 synthesized, 8,509 scan flops in 15 chains
     - ``top8_outline.rst``
   * - G8
     - top, 8 slices
     - own static drop check on the released grid and on O8-2's, floorplan and routed
     - \-
     - \-
     - \-
     - \-
     - \-
     - top's share 1.54 / 1.95% (released grid), 0.85 / 1.39% (O8-2)
     - ``top8_grid.rst``
   * - S8
     - top, 8 slices
     - scan shift simulation of O8-2, 167 chains
     - \-
     - \-
     - \-
     - \-
     - \-
     - longest chain 569 flops, SCAN PASS
     - ``top8_scan.rst``
   * - F8
     - flat, 8 slices
     - the layouts of R5 and O8-2, all eight instances
     - -22.05 (the engine's own input ports, see the record)
     - \-
     - -14.6 (``evt_data``, the same cause)
     - \-
     - \-
     - every slice port path at least 24.2 ps better than the slice alone
     - ``flat_timing.rst``
   * - F9
     - flat, 6 and 8 slices
     - the layouts of R5, R6 and O8-2 against the hand-off reference, every path searched
     - +22.39 / +38.69 (the engines' own input ports)
     - 0
     - +5.46 / +4.74
     - \-
     - \-
     - no negative slack in any class, and the old reference gives F8's 31 setup and 11 hold ends again
     - ``flat_timing.rst``
   * - R7
     - top, 8 slices
     - sign-off of O8-2 without the function group: open on ``ir`` and ``drc`` (``tool:`` rows)
     - +40.4
     - 0
     - +1.1
     - none
     - 16,708 M4.W.3, all on nested SRAM bars
     - 33,221 synthesized (sign-off's count)
     - ``release.rst``
   * - C2
     - all
     - ``make signoff`` from a clean checkout of ``50e7a43``: the slice and both engines to GDS, sign-off,
       each engine's checks, hand-off; 43 of 44 steps passed in 95 minutes (the eight-slice sign-off failed
       ``record`` only)
     - as R5, R6 and R7
     - 0
     - as R5, R6 and R7
     - none
     - as R5, R6 and R7
     - GDS of all three byte for byte equal to R5, R6 and R7
     - ``release.rst``
   * - R8
     - top, 8 slices
     - ``--record`` of the figures of the eight-slice layout, on the checks that give them
     - +40.4
     - 0
     - +1.1
     - \-
     - \-
     - 33,221 synthesized, 48,237 placed
     - ``release.rst``
   * - R9
     - top, 8 slices
     - whole sign-off after the record rows: SIGNOFF OPEN on ``ir`` and ``drc`` (``tool:`` rows)
     - +40.4
     - 0
     - +1.1
     - none
     - 16,708 M4.W.3, all on nested SRAM bars
     - as C2
     - ``release.rst``

   * - GA
     - top, 8 and 6 slices
     - grid A: 2.0 um M8 straps over the slices between their pin pairs, judged on the floorplan and by
       sign-off's ``ir`` and ``slack`` on the routed layouts
     - +40.4 / +28.0
     - 0
     - +1.1 / +4.2
     - none
     - \-
     - sign-off ``ir`` 1.825% / 1.805%, own check VSS 1.230% / 1.195%
     - ``top_grid.rst``
   * - GB
     - top, 8 and 6 slices
     - grid B: grid A with 16-column via stacks to the slice pins, not taken
     - -45.7 / +25.4
     - \-
     - +3.9 / +4.2
     - none
     - \-
     - sign-off ``ir`` 1.502% / 1.503%; the eight-slice layout misses setup on ``evt_ready``
     - ``top_grid.rst``
   * - D2
     - slice
     - the SRAM supply bars drawn as M4 strips of the slice, at its final stage; DEF comparison with release
       1.1 and the nested-DRC check on R9's report
     - as R5
     - 0
     - as R5
     - none
     - R9's 16,708 ``M4.W.3`` refused by ``make check-drc-nested``
     - components, pins and signal nets equal; 1,024 M4 strips added inside the SRAMs
     - ``drc_nested.rst``
   * - R10
     - slice
     - whole sign-off on the final strips, then ``--record``: SIGNOFF PASS
     - +5.0
     - 0
     - +6.0
     - none
     - none judged
     - 37,445 synthesized, 42,581 placed
     - ``drc_nested.rst``
   * - R11a
     - top, 8 slices
     - whole sign-off, grid A, strips exactly over the bars: fails ``drc`` on 206 ``M4.S.2`` at SRAM pins
     - +40.4
     - 0
     - +1.1
     - none
     - 206 M4.S.2, all inside SRAMs
     - as R9
     - ``drc_nested.rst``
   * - R11, R12
     - top, 8 and 6 slices
     - whole sign-off with ``--record``, grid A, strips clear of level pins: SIGNOFF PASS; R11 shows 203
       ``M4.S.3`` inside SRAMs, a rule that sign-off does not judge
     - +40.4 / +28.0
     - 0
     - +1.1 / +4.2
     - none
     - none judged
     - 33,221 / 29,358 synthesized
     - ``release.rst``
   * - F10
     - flat, 6 and 8 slices
     - F9's method on the release 1.2 layouts
     - +22.39 / +38.69 (the engines' own input ports)
     - 0
     - +5.46 / +4.74
     - \-
     - \-
     - no negative slack in any class; slice port paths as F4 and F8
     - ``flat_timing.rst``
   * - R13 to R15
     - slice, top 6 and 8 slices
     - ``--release`` whole on the final layouts, after the record rows: SIGNOFF PASS at all three
     - +5.0 / +28.0 / +40.4
     - 0
     - +6.0 / +4.2 / +1.1
     - none
     - none judged
     - as R10 to R12
     - ``release.rst``
   * - C3
     - all
     - ``make signoff`` from a clean checkout of ``3b4a6d6``: 44 of 44 steps passed in 142 minutes, beside
       R13 to R15
     - as R13 to R15
     - 0
     - as R13 to R15
     - none
     - none judged
     - GDS of all three byte for byte equal to R13 to R15
     - ``release.rst``
   * - B0
     - slice, top 8 and 6 slices
     - breakdown by unit and by layout stage of C3's layouts (``make area``), the baseline of release 1.3
     - \-
     - \-
     - \-
     - \-
     - \-
     - 37,445 / 33,221 / 29,358 synthesized, 42,581 / 48,237 / 40,163 placed
     - ``area.rst``
   * - A1
     - slice
     - storage attempt, placed with release 1.2's flow and outline (commit ``2e9472b``)
     - +48.4 (``6_detail``)
     - 0
     - \-
     - \-
     - \-
     - 33,711 synthesized, 37,183 placed at ``6_detail``
     - ``area.rst``
   * - A2
     - slice, top 8 slices
     - logic attempt on A1, placed with release 1.2's flow and outline
     - +46.9 / -36.9 (``6_detail``)
     - \-
     - \-
     - \-
     - \-
     - 32,992 / 28,866 synthesized, 36,604 / 41,677 placed at ``6_detail``
     - ``area.rst``
   * - A3
     - slice, top 8 and 6 slices
     - layout attempt: planned scan enable tree, slice outline at 52%, the placer's repair by slice count
       (commit ``792c2ac``)
     - +48.1 / +60.7 (``6_detail``)
     - 0
     - \-
     - 360 / 866 congested gcells at global route (release 1.2: 1,355 / 1,494)
     - \-
     - 32,992 / 28,866 / 25,556 synthesized, 36,872 / 40,353 / 34,772 placed
     - ``area.rst``
   * - R16
     - slice
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +39.4
     - 0
     - +4.7
     - none
     - none judged
     - 32,992 synthesized, 36,872 placed
     - ``release.rst``
   * - F11
     - flat, 6 and 8 slices
     - F9's method on the release 1.3 layouts; a first pass failed the 20 ps rule at six slices (records
       30 to 42 ps late)
     - +15.94 / +12.77 (engine ports)
     - 0
     - +5.22 / +5.33
     - \-
     - \-
     - no negative slack in any class; slice ports within 20 ps, least -18.3 / -15.3
     - ``flat_timing.rst``
   * - R17a, R18a
     - top, 6 and 8 slices
     - whole runs on the first release 1.3 layouts, stopped after every check to ``ir`` and ``gatesim``
       had passed, when F11's first pass failed at six slices
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release.rst``
   * - R17, R18
     - top, 6 and 8 slices
     - whole sign-off with ``--record`` on the final layouts: SIGNOFF PASS, 29 passed each
     - +16.4 / +14.4
     - 0
     - +3.8 / +5.1
     - none
     - none judged
     - 25,556 / 28,866 synthesized, 34,772 / 40,353 placed
     - ``release.rst``
   * - R19 to R21
     - slice, top 6 and 8 slices
     - ``--release`` whole after the record rows: SIGNOFF PASS at all three (29, 30 and 30 passed)
     - as R16 to R18
     - 0
     - as R16 to R18
     - none
     - none judged
     - as R16 to R18
     - ``release.rst``
   * - H1-1, H1-2
     - slice
     - ``drc`` with ``--seed 2`` and ``--seed 3``: pass; the engines' draws not run to their end
     - \-
     - \-
     - \-
     - \-
     - none judged in 66 more windows each
     - \-
     - ``release.rst``
   * - C4
     - all
     - ``make signoff`` from a clean checkout, started twice and stopped both times; not run to its end
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release.rst``
   * - R22
     - slice, base of release 1.4
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +25.7
     - 0
     - +5.1
     - none
     - none judged
     - 32,992 synthesized, 37,546 placed (476 spare)
     - ``release.rst``
   * - R23, R24
     - top, 6 and 8 slices, base of release 1.4
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 passed each (R24a failed on ``levels`` alone,
       R23a stopped)
     - +28.2 / +8.9
     - 0
     - +4.3 / +0.9
     - none
     - none judged
     - 25,699 / 29,099 synthesized, 35,574 / 40,880 placed (380 / 415 spare)
     - ``release.rst``
   * - F12
     - flat, 6 and 8 slices, base of release 1.4
     - F11's method; no negative slack; six slices within 20 ps, eight slices three paths over it
     - +17.26 / +7.24 (every path)
     - 0
     - +5.76 / +5.39
     - \-
     - \-
     - least slice port margin -6.5 / -31.4
     - ``flat_timing.rst``

   * - R25
     - slice after the change
     - whole sign-off of ``bfd_slice_eco`` with ``--record``: SIGNOFF PASS, 29 passed; ``frozen`` passes
       with no cell added, removed, resized or moved (R25a stopped on ``rtl``)
     - +15.8
     - 0
     - +5.0
     - none
     - none judged
     - 33,215 synthesized (the changed RTL), 37,546 placed, 19 gates and one flop of them spares used
     - ``eco.rst``, ``release.rst``
   * - R26
     - top, 6 slices, after the change
     - whole sign-off of ``bfd_top_eco`` with ``--record``: SIGNOFF OPEN, 29 passed, ``frozen`` open under
       its ``tool:`` row
     - +28.2
     - 0
     - +4.3
     - none
     - none judged
     - as R23
     - ``release.rst``
   * - R27
     - top, 8 slices, after the change
     - whole sign-off of ``bfd_top8_eco`` with ``--record``: SIGNOFF OPEN, 29 passed, ``frozen`` open under its ``tool:`` row (R27a killed by the kernel for memory)
     - +8.9
     - 0
     - +0.9
     - none
     - none judged
     - as R24
     - ``release.rst``
   * - R28
     - slice after the change
     - ``--release`` after R25's record rows: SIGNOFF PASS, 30 passed
     - as R25
     - 0
     - as R25
     - none
     - none judged
     - as R25
     - ``release.rst``
   * - F13
     - flat, 6 and 8 slices, after the change
     - F11's method with the changed slice; as F12 within 1 ps
     - +17.25 / +7.24 (every path)
     - 0
     - +5.77 / +5.39
     - \-
     - \-
     - least slice port margin -6.5 / -32.1
     - ``flat_timing.rst``
   * - H1-3, H1-4
     - top, 6 slices, after the change
     - ``drc`` with ``--seed 2`` and ``--seed 3``: pass; the eight-slice draws not run
     - \-
     - \-
     - \-
     - \-
     - none judged in 495 more windows each
     - \-
     - ``release.rst``
   * - C5
     - all
     - ``make signoff`` from a clean checkout: slice and six-slice engine signed off, eight-slice layout
       built, stopped in the eight-slice sign-off; the change not reached. Base DEFs equal R22 to R24's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release.rst``
   * - Q1
     - all, first layouts of this release (``84a0339``)
     - ``--only slack,electrical``: pass at every level; superseded by the slice outline of ``f1145e1``
     - +32.0 / +25.8 / +12.6
     - 0
     - +4.6 / +5.3 / +3.7
     - \-
     - \-
     - \-
     - ``release.rst``
   * - Q2
     - top, 8 slices, wider slice (``f1145e1``)
     - ``--only slack,electrical``: fail, rx_tdata[202] setup and a scan head's hold
     - -14.3
     - \-
     - -1.2
     - \-
     - \-
     - \-
     - ``release.rst``
   * - Q3
     - top, 6 and 8 slices (``ec66ca5``)
     - ``--only slack,electrical``: pass, reference register chosen after the wires
     - +31.2 / +10.2
     - 0
     - +5.2 / +2.0
     - \-
     - \-
     - \-
     - ``release.rst``
   * - R29a
     - slice
     - whole sign-off with ``--record``: SIGNOFF FAIL, ``gatesim`` (``create_uptime`` past 20 minutes)
     - +32.5
     - 0
     - +6.3
     - none
     - none judged
     - 33,220
     - ``release.rst``
   * - R29
     - slice
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +32.5
     - 0
     - +6.3
     - none
     - none judged
     - 33,220
     - ``release.rst``
   * - R30a, R31a
     - top, 6 and 8 slices
     - whole sign-off with ``--record``: SIGNOFF FAIL, ``levels`` alone (started before R29 had passed)
     - +31.2 / +10.2
     - 0
     - +5.2 / +2.0
     - none
     - none judged
     - 25,728 / 29,334
     - ``release.rst``
   * - R30
     - top, 6 slices
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +31.2
     - 0
     - +5.2
     - none
     - none judged
     - 25,728
     - ``release.rst``
   * - R31
     - top, 8 slices
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +10.2
     - 0
     - +2.0
     - none
     - none judged
     - 29,334
     - ``release.rst``
   * - F14
     - flat, 6 and 8 slices, layouts of ``84a0339``
     - F11's method on layouts superseded before release; no negative slack; both engines within 20 ps
     - +24.67 / +5.01 (every path)
     - 0
     - +5.11 / +5.09
     - \-
     - \-
     - least slice port margin +7.9 / +5.2
     - ``flat_timing.rst``
   * - F15
     - flat, 6 and 8 slices, released layouts of ``ec66ca5``
     - F11's method on the released layouts; no negative slack; both engines within 20 ps
     - +14.69 / +9.08 (every path)
     - 0
     - +5.21 / +5.09
     - \-
     - \-
     - least slice port margin +7.1 / -13.4
     - ``flat_timing.rst``
   * - Q4
     - top, 6 and 8 slices (``7c374b2``, ``f42dee1``)
     - first layouts of the command queue and remote notes, to the final views (own extraction)
     - +22.3 / -10.4 (``rx_tlast`` into ``ready_q``)
     - 0 / -10.4
     - +5.1 / +5.1
     - \-
     - \-
     - 29,352 / 33,693
     - ``release.rst``
   * - Q5
     - top, 6 and 8 slices (``d93d42b``)
     - ``rx_parse``'s ready formed ahead of the pins, to the final views (own extraction)
     - +7.9 / -17.3 (``rx_tlast`` into ``next_index``)
     - 0 / -37.1
     - +2.0 / +5.1
     - \-
     - \-
     - 29,742 / 33,494
     - ``release.rst``
   * - Q6
     - top, 6 and 8 slices (``c6a3eb7``)
     - the ECO stage ends with the repair on extracted wires (own extraction); at eight slices sign-off's
       layout checks without ``drc`` pass
     - +7.9 / +6.0
     - 0
     - +2.0 / +10.5
     - \-
     - \-
     - 29,742 / 33,494
     - ``release.rst``
   * - R32
     - slice, outline of release 1.5
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed; superseded by R35 (CI's ``slice-outline``
       refused the outline)
     - +39.6
     - 0
     - +5.1
     - none
     - none judged
     - 37,875
     - ``release.rst``
   * - R33a
     - top, 6 slices, outline of release 1.5
     - whole sign-off with ``--record``, stopped after ``ir`` failed (VDD 2.0011% against 2%)
     - pass
     - 0
     - pass
     - none
     - not run
     - 29,736
     - ``release.rst``
   * - Q7
     - top, 6 slices (``5cc5bac``)
     - grid B, 16 via columns into the slices' supply pins; ``--only power,ir,slack``: pass, drop 1.61% (VDD)
     - +10.5
     - 0
     - +5.1
     - \-
     - \-
     - 29,736
     - ``release.rst``
   * - R34a
     - top, 8 slices, outline of release 1.5
     - whole sign-off with ``--record``, stopped after ``equiv`` when the outline changed
     - pass
     - 0
     - pass
     - none
     - not run
     - 33,486
     - ``release.rst``
   * - Q8
     - top, 6 and 8 slices, wider slice (``5c1c137``)
     - the slice on 215.082 x 144.72 um, to the final views (own extraction); 20 ps hold guard on the
       top's inputs
     - +30.3 / -6.0 (``rx_tdata`` into ``beat_data``)
     - 0 / -57.7
     - +12.1 / +10.4
     - \-
     - \-
     - 29,402 / 33,683
     - ``release.rst``
   * - R35a
     - slice, 215.082 x 144.72 um
     - whole sign-off with ``--record``: SIGNOFF FAIL, ``slack`` (hold -9.7 ps at SS on ``scan_in[9]``)
     - +46.4 (own)
     - 0
     - -9.7
     - none
     - none judged
     - 37,875
     - ``release.rst``
   * - R35
     - slice (``5c3a3e5``)
     - whole sign-off with ``--record``: SIGNOFF PASS, 28 passed
     - +31.6
     - 0
     - +4.6
     - none
     - none judged
     - 37,875
     - ``release.rst``
   * - R36a
     - top, 8 slices (``af18e75``, the same layout)
     - whole sign-off with ``--record``, stopped by the out-of-memory killer 60% into ``drc``; every other
       check passed
     - +20.9
     - 0
     - +12.8
     - none
     - not finished
     - 32,823
     - ``release.rst``
   * - R36
     - top, 8 slices (``5c3a3e5``)
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +20.9
     - 0
     - +12.8
     - none
     - none judged
     - 32,823
     - ``release.rst``
   * - R37a
     - top, 6 slices, 16 via columns (``af18e75``)
     - whole sign-off with ``--record``: SIGNOFF FAIL, ``drc`` alone (M7.W.2, the stacks' M7 pads)
     - +46.9
     - 0
     - +4.9
     - none
     - 1,576 M7.W.2
     - 29,711
     - ``release.rst``
   * - R37
     - top, 6 slices (``5c3a3e5``)
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +46.9
     - 0
     - +4.9
     - none
     - none judged
     - 29,711
     - ``release.rst``
   * - F16
     - flat, 6 and 8 slices, released layouts of ``5c3a3e5``
     - F11's method on the released layouts; no negative slack; both engines within 20 ps
     - +28.31 / +18.53 (every path)
     - 0
     - +5.31 / +5.44
     - \-
     - \-
     - least slice port margin +8.4 / -12.8
     - ``flat_timing.rst``
   * - E1
     - change configurations of release 1.4, 6 and 8 slices (``eaeb4ce``)
     - the slice, both engines and the change built again from a clean checkout at four threads, then
       ``--only frozen`` of ``bfd_top_eco`` and ``bfd_top8_eco`` with sign-off 1.6d: SIGNOFF PARTIAL, frozen
       open ("frozen.start is the final layout itself"); every final DEF's digest equal to ``eco.rst``'s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``eco.rst``
   * - C6
     - all (``a348742``)
     - ``make signoff`` from a clean checkout on another machine: 44 of 44 steps passed in 163 minutes, each
       sign-off SIGNOFF PASS with its ``record`` check (figures equal to R35 to R37)
     - as R35 to R37
     - 0
     - as R35 to R37
     - none
     - none judged
     - as R35 to R37
     - ``release.rst``
   * - V1
     - slice, C6's layout, bench of ``e4c2a5f``
     - ``--only bench,coverage,mutants,gatesim`` with the new note tests: pass, 28 of 30 and 20 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release.rst``
   * - V2
     - top, 6 slices, C6's layout, benches of ``e4c2a5f``
     - the same: pass, 29 of 30 and 18 of 20; ``held_q`` caught, the note clear of session 66 of
       ``g_slice[2]`` not
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release.rst``
   * - V3
     - top, 6 slices, C6's layout, benches of ``8482f6d``
     - ``--only bench,coverage,mutants,gatesim``: pass, 29 of 30 and 19 of 20; the note clear of session
       66 caught by ``note_sessions``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release.rst``
   * - V4
     - top, 8 slices, C6's layout, benches of ``8482f6d``
     - the same: pass, 30 of 30 and 19 of 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``release.rst``
   * - H1-5, H1-6
     - slice, C6's layout
     - ``drc`` with ``--seed 2`` and ``--seed 3``: pass
     - \-
     - \-
     - \-
     - \-
     - none judged in 66 more windows each
     - \-
     - ``release.rst``
   * - H1-7
     - top, 6 slices, C6's layout
     - ``drc`` with ``--seed 2``: pass
     - \-
     - \-
     - \-
     - \-
     - none judged in 509 more windows
     - \-
     - ``release.rst``
   * - H1-8, H1-9
     - top, 8 slices, C6's layout
     - ``drc`` with ``--seed 2`` and ``--seed 3``: pass
     - \-
     - \-
     - \-
     - \-
     - none judged in 674 more windows each
     - \-
     - ``release.rst``

The pictures ``bfd_slice_placed.png`` and ``bfd_top_placed.png`` are made by ``make run-images`` from the
placed databases, and ``bfd_slice_routed.png`` and ``bfd_top_routed.png`` from the routed databases;
``bfd_top8_placed.png`` and ``bfd_top8_routed.png`` by ``make TOP_CONFIG=bfd_top8 run-images``. They show the
released layouts of commit ``5c3a3e5``. Figures marked "own extraction" come from the flow's extraction with the
kit's rules; the others are sign-off's.
