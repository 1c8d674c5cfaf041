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

The pictures ``bfd_slice_placed.png`` and ``bfd_top_placed.png`` are made by ``make run-images`` from the
placed databases of run P2, and ``bfd_slice_routed.png`` and ``bfd_top_routed.png`` from the routed
databases of runs R2 and R3. Figures marked "own extraction" come from the flow's extraction with the
kit's rules; the others are sign-off's.
