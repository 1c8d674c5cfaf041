Slice count (S2)
================

``NUM_SLICES`` is set once, after the first synthesis, to the value that brings the total cell count nearest
206,000. The slice synthesized to 37,463 cells (the frozen netlist of run P2; 37,490 at run S1) and the top,
with the slices as black boxes, to 32,768 cells with eight slices and 30,159 with six (synthesized for area,
without constraints, so that both counts are alike).

=========== ================ ==================== =========================
Slices      Top cells        Total cells          Distance from 206,000
=========== ================ ==================== =========================
6           30,159           254,937              48,937
7           about 31,500     about 293,700        about 87,700
8           32,768           332,472              126,472
=========== ================ ==================== =========================

Six slices come nearest, so the engine is built with six (1,536 sessions). This has consequences that the
plan did not foresee:

* The top has three slice columns on each side of the spine, and its outline is 765.72 x 338.85 um, about
  2.26:1 instead of the planned 3:1.
* The engine has 42 SRAM macros instead of 56.
* Slice count and cells are both well over the plan's estimates (24,000 and 14,000 cells), so the planned
  total of 206,000 cells is missed by about 24% even with six slices.

The locked planned sizes (48,000 cells for the slice and 28,000 for the top) are twice the requirement's
estimates. They bound the size check only, and were not used for this choice.
