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

The pictures ``bfd_slice_placed.png`` and ``bfd_top_placed.png`` are made by ``make run-images`` from the
placed databases of run P2.
