Release run C1: make signoff from a clean checkout
===================================================

Run C1 cloned commit ``73c89f3`` into an empty folder with no build folder and ran ``make signoff`` once
(``SIGNOFF_JOBS=12``, ``FLOW_THREADS=8``). It rebuilt both levels from the RTL to GDS, ran ``signoff`` on
each, then flat timing, the project's checks and the hand-off views. It took 46 minutes 35 seconds of
wall time and ended with ``20 passed, 0 failed``. Both GDS files came out byte for byte equal to those of
runs R5 and R6, and the regenerated feed points equalled the committed ones, so every figure below equals
the README's.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - slice layout and views
     - passed
     - 99
   * - slice sign-off
     - SIGNOFF PASS, 28 checks passed
     - 687
   * - top layout, feed points
     - passed
     - 103
   * - top sign-off
     - SIGNOFF OPEN on ``ir`` and ``drc``, both on ``tool:`` rows (accepted by ``scripts/verdict.py``)
     - 1,680
   * - ``flat-timing``
     - every slice port path within 20 ps of the slice's own slack
     - 61
   * - ``check-ir``, ``check-ir-fails``
     - top's share 1.547% (VDD) and 1.937% (VSS); the grid without one slice's via stacks refused
     - 76
   * - ``check-drc-nested``, ``check-drc-nested-fails``
     - 12,995 markers of M4.W.3 inside the SRAMs, 0 outside; the bad input refused
     - 8
   * - ``check-floorplan``, ``check-slvt``, ``check-utilization``, ``check-channels``
     - passed
     - 10
   * - ``latency``, ``xcheck``, ``scan-slice``, ``scan-top``
     - ``LATENCY PASS``, ``XCHECK PASS`` at both levels, ``SCAN PASS`` at both levels
     - 19
   * - ``handoff``, ``handoff-sdc-fails``
     - every view written and every SDC read cleanly; the bad SDC refused
     - 52

The sign-off figures of C1:

.. code-block:: text

   SIGNOFF PASS bfd_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bfd_top (not signed off): 27 passed; open: ir, drc; not applicable: lock, frozen, antenna, rebuilt, faults
   bfd_slice  setup +5.6 ps, hold +6.0 ps, 42.41 mW, drop 0.46%, mutants 30 of 30 and 20 of 20,
              coverage 100% lines and 99.7% branches, 37,445 cells synthesized, 42,581 placed
   bfd_top    setup +28.0 ps, hold +4.2 ps, 269.15 mW, drop 4.45% (open), mutants 28 of 30 and 20 of 20,
              coverage 99.6% and 99.4%, 29,358 cells synthesized, 40,163 placed, workload 1000 / 250 / 247

The ``lock`` check printed N/A in the clone, because the locked limits that it compares against lie
outside the repository; it passed in runs R5 and R6 in the working checkout. The mutant figures of the
top are one mutant better than R6's, from the engine bench's ``+test=latency`` added after R6. The two
survivors are listed in the README.

Release bars
------------

``signoff run signoff/bfd_slice.toml --release`` on the same layouts ended in ``SIGNOFF PASS bfd_slice:
29 passed``, so the slice meets the release bars.

``signoff run signoff/bfd_top.toml --release`` on the same layouts ended in a failure, because a release
allows no open item, and the engine's two ``tool:`` rows then count as failures:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1547 s
   FAIL  drc          3 of 4 items passed, 4692 s
   SIGNOFF FAIL bfd_top (not signed off): 28 passed; failed: ir, drc; not applicable: frozen, antenna, rebuilt, faults

Every other check passed at the release bars, among them the mutants by the design's own bench alone (27 of 30 and 18 of 20; survivors: a transmit node deficit compare, the record-buffer entry bit, the FIFO entry clock).
The engine is therefore released with its two ``tool:`` rows open, as the README says.
