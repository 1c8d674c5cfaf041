Tests that were weak (M1, M2)
=============================

The first full pass left four engine mutants alive (runs R2 and R4) and three checks missing: the order
of frames and events between slices, a whole 128-byte template on the transmit side (finding L5), and a
proof for the multicycle exception on the scan ports. M1 is the mutant draw of run R6, M2 that of run C1.

.. list-table::
   :header-rows: 1

   * - Level
     - R2 / R4
     - R5 / R6 (M1)
     - C1 (M2)
   * - slice, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - engine, all / control
     - 28 of 30 / 18 of 20
     - 27 of 30 / 20 of 20
     - 28 of 30 / 20 of 20

The draw follows the RTL, so R6's draw after the receive change is not R4's.

Fixes
-----

* The specification now gives the transmit merge's arbitration (per-column nodes with deficit counters,
  their reset and quanta, the choice order) and the event stages' round between slices exactly. The
  engine bench's ``+test=order`` predicts both from every start position, and caught the deficit compare,
  the lost deficit reset and the event position bit.
* The engine bench's ``+test=basic`` sends a template with a distinct value in every one of its 128 bytes
  as VXLAN over IPv6 with a VLAN tag, and checks every byte that the builder does not overwrite (L5).
* The engine's ``+test=latency`` checks that three items sent back to a slice leave their completing beats
  4 edges apart and that the last record's event comes as soon as alone. It caught a stuck bit in the
  spine's credit test (M1 survivor 16), with slice 2 holding exactly two credits.
* The slice bench checks every issue at R1 + 3 and every write at R1 + 6, in the buffer, backpressure and
  re-arm sections too. Under the new receive rules no issue depends on the timer wheel's re-arm queue, so
  that queue needs no model in the bench. Three slice tests were added for survivors of an intermediate
  draw (hash way 1, a reset with a response waiting, transmit stalls while frames build).
* The scan shift simulation holds ``scan_en`` low for 16 cycles, high for the shift and low for 16, and
  fails if ``scan_en`` changes within 10 cycles of another change. That is the assertion that the
  multicycle exception on the scan ports rests on. ``make scan-assert-fails`` (in CI) shows it failing on a
  lead of 3 cycles.

Survivors
---------

* An inverted clock on the gate of one entry of a slice's transmit FIFO writes the same data half a cycle
  early. The entry is never read in its write cycle, so no port shows it.
* Bit 4 of the session in entry 1 of slice 4's record buffer, stuck at 1. Entry 1 never holds an item,
  because items reach a slice at least 4 edges apart and each issues on the edge after it enters the
  buffer, so every result is written into entry 0.

The order checks and ``+test=basic`` are in the second engine bench, which counts for mutants and
coverage but not at a release. Counted from the same mutant runs, the design's own bench alone catches
27 of 30 and 18 of 20, above the bars of 26 and 14.
