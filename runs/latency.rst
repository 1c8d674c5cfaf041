Receive latency in every case (L1, L2)
======================================

The requirement bounds the receive latency at 6 cycles from the top port to the slice port and 7 from the
slice port to the state write-back, with no exception. The frozen RTL met it only for a record that found
the slice's record buffer empty and no expiry of its session in flight. Records arriving faster than one
every 4 cycles waited in the 4-entry buffer, and an issue was held on the 4 edges after an expiry of its
session read the state word.

The probe (``make latency``, ``tests/latency/``) now holds every item to exactly T1 + 6 at the slice pins
and every record to its write at R1 + 6, over six cases. L1 is the probe on the RTL before the change,
kept in ``tests/cases/latency_queued/`` as the probe's bad input (``make latency-queued-fails``). L2 is
the probe on the RTL of commit ``2988431``.

.. list-table::
   :header-rows: 1

   * - Case
     - L1 top / slice (cycles)
     - L2 top / slice (cycles)
   * - Isolated items, one per slice
     - 6 / 7
     - 6 / 7
   * - Flood at the full offered rate (one session, one slice, across slices)
     - 18 / 15
     - 6 / 7
   * - Configuration between records
     - 6 / 10
     - 6 / 7
   * - Expiry of the same session at E1 = R1 - 3 to R7 + 1
     - 21 / 18
     - 6 / 7
   * - ``evt_ready`` low until every event FIFO is full
     - 120 / 185
     - 6 / 7
   * - Reset in mid-traffic (first items after reset)
     - 261 / 11
     - 6 / 7

The L1 run ends with ``LATENCY FAIL 498 checks failed``, and on the expiry sweep it writes the record at
R1 + 7, R1 + 8 and R1 + 9 for E1 = R1 - 1, R1 and R1 + 1. The L2 run ends with ``LATENCY PASS``::

   FIGURE top_latency_cycles 6
   FIGURE slice_latency_cycles 7
   FIGURE expiry_slice_latency_cycles 7
   LATENCY PASS latency in 1 s

Cause and fix
-------------

The wait was in the slice, behind items of other sessions and behind an expiry of the same session. The
spine now accepts a beat that may complete an item only when completing beats are at least 4 cycles
apart and every slice holds a credit (every credit for a configuration frame), and a credit stands for
an event entry that the slice has reserved. Every item then issues at R1 + 3. An expiry does not read on
the two edges before an issue, and a receive of a session whose expiry is in flight takes the expiry's
word from the write buffer at R5 and its slot at R6, so the detect-time product and the deadline add keep
their cycles. The change was written into the interface specification first and reviewed (third set of
the design review, L3-1 to L3-10), and its cases are in the slice bench's ``+test=hazard``.

The throughput goals still pass on the engine bench's workload: 1000 transmit beats, 250 receives and
247 expiries per 1,000 cycles (sign-off run R6). Frames whose completing beat can't be known before
beat 2 (MPLS frames that complete in beat 3) reach 200 records per 1,000 cycles. That limit is stated in
the specification and was not measured.

Not checked: the RTL assertions on spacing, the issue edge and the re-arm queue depth did not fire in one
Verilator build of the slice bench with assertions on, outside the repository's targets. The sign-off
bench runs without them, and they were never fed a bad input.
