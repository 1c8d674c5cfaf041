Design review
=============

The plan's review gave the findings below, each with a failing case, and the plan was fixed before the
RTL was written. A second set of cases, found by reading the plan against the requirements, was taken in
the same way. The change of the receive path to a bound without a queueing exception went through the
same review before its RTL, and its findings form the third set. The eight-slice configuration of
release 1.1 had a review of its own, and its findings form the fourth set. Release 1.1 was then read as a
block owner's hand-off would be, and those findings form the fifth set. The area recovery of release 1.3
had a review of its own before its RTL, and its findings, with one more from the hand-off reading of
release 1.2, form the sixth set. The spare cells and the metal-only change of release 1.4 were reviewed
before the spare plan was fixed, and their findings form the seventh set. The last column names the test or run that covers each fix; a fix whose
test does not pass yet is listed under "Open" at the end.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A record for session s reaches R1 at edge t and an expiry reads s at t+2, before the index is in R3.
       The expiry's word enters the write buffer at t+3, the receive's R4, so nothing forwards it, and R7
       writes a word built from the old copy. The session loses its armed slot and never wakes again.
     - high
     - Operations on one session apply in the order of their state reads, with forwarding in both
       directions, including a word that enters the write buffer on the edge on which the receive's R5
       loads.
     - Slice bench ``+test=hazard`` (every relative cycle from R1 - 3 to R7 + 1); RTL assertion in
       the slice core that no write of s is built from a word older than the last write of s.
   * - O2
     - At RFC 5880 widths the state word needs about 193 bits, against 128, and a deadline in
       microseconds cannot be added to a tick count.
     - high
     - The word keeps only learned and changing fields, with intervals in ticks and a 4-bit profile index
       into a 16-entry table of local parameters. Received intervals are converted to ticks in the top.
     - Field layout tables in the interface specification; slice bench ``+test=fields`` (every field
       written and read back at its extremes).
   * - O3
     - Two engines on one tunnel both send Down with Your Discriminator 0 and both drop it, so neither
       leaves Down. After a detect expiry the remote discriminator is zero again and the same deadlock
       follows.
     - high
     - Down and AdminDown records with Your Discriminator 0 are punted to the control plane, rate-limited
       and counted. Init and Up ones are dropped (RFC 5880, section 6.8.6). A detect expiry clears the
       remote discriminator.
     - Top bench ``+test=bringup`` (both ends at zero, punt, configuration write) and ``+test=recovery``.
   * - O4
     - The kit's 256x128 and 256x64 models OR new data into the word, so Down never overwrites Up and a
       deleted hash entry stays valid. The 64x256 model is an empty stub.
     - medium
     - The project's own replace-on-write model of each macro; the kit's models are never loaded.
     - Slice bench ``+test=memories`` (ones then zeros through configuration); ``make xcheck``.
   * - O5
     - Under a flood a record waits about 12 cycles in a 4-entry buffer before its lookup, and an expiry
       meanwhile applies Down ahead of a packet that had already arrived.
     - medium
     - The lookup runs on arrival (R2, R3), so every waiting record carries its session, and the queued
       bound is stated beside the 7 cycles.
     - ``make latency`` (unqueued and with the buffer filled); slice bench ``+test=buffer``.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Records for one session every 4 cycles keep it between R3 and R7 all the time, so a hold rule never
       lets its expiry read, and the slot scan stalls.
     - high
     - There is no hold. An expiry that reads during a receive of the same session waits in its register
       stage for that receive's R7 word, at most 3 cycles.
     - Slice bench ``+test=flood`` (single-session flood; every woken session still transmits on time).
   * - L2
     - A slot load reads a wheel word whose re-arm is still in the pending-word register, or a tick
       arrives while a full slot is still being scanned. Either loses a session's only bit, and the
       stale-wake rule then silences it for good.
     - high
     - A slot load takes the pending word for its slot, ticks during a scan are counted, the next slot
       loads only when the scan register is empty, and a 32-slot backlog raises an error flag.
     - Slice bench ``+test=wheel`` (a tick in each cycle of a re-arm, a full slot at the shortest tick);
       RTL assertion in ``sl_wheel`` that a slot load brings every tracked session's bit.
   * - L3
     - With ``evt_ready`` low the slice and top queues fill after about 40 state changes, and the next
       write-back has nowhere to put its event. Stalling instead stops every slice's expiries.
     - high
     - A receive issues only with an event entry reserved for it. An expiry whose event or transmit finds
       no room re-arms one slot later, so no event is dropped and a blocked transmit stream never delays a
       detect.
     - Top bench ``+test=backpressure`` (``evt_ready`` and ``tx_tready`` held low through a burst);
       slice bench ``+test=backpressure``.
   * - L4
     - With a 1 us tick, 2^23 ticks is 8.4 s, and an Init session with a 1 s interval and multiplier 9
       gets a deadline that reads as past, so it never comes Up.
     - medium
     - Signed 24-bit time differences, a tick of 2^k us (k in a top register, 3 by default), every
       interval and product saturated at 2^23 - 1 ticks, and the longest supported detect time stated.
     - Slice bench ``+test=fields`` (saturated products, deadlines on both sides of the signed limit).
   * - L5
     - VXLAN over IPv6 with IPv6 inside and a VLAN tag has 136 bytes of headers against 128-byte
       templates, and eight labels or an IPv6 address do not fit the 128-bit tunnel word.
     - medium
     - Templates end at the innermost IP header (128 bytes at most), the builder appends the UDP header
       and the control packet, the per-session fields are listed, and configuration rejects a session
       that no template can answer.
     - Slice bench ``+test=basic`` (first transmits of every encapsulation) and ``+test=fields`` (every
       label depth and count); engine bench ``+test=basic`` (a 128-byte template with a distinct value in
       every byte sent whole as VXLAN over IPv6 with a VLAN tag).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Each slice has 1,216 SRAM inputs with 55 ps hold at every corner. A flop's clock-to-output at FF is
       about 26 ps short, so 2 to 4 hold buffers each would add 2,400 to 6,000 cells per slice.
     - medium
     - The SRAM clock pins sit on a branch about 40 ps earlier than the registers that drive them, and
       the cell count as placed is reported beside the synthesis count. The plan put the branch 40 ps
       later, which adds to the hold that the SRAM inputs need, so the sign is turned.
     - Runs R1 and R2: the SRAM clocks arrive 27 to 40 ps before the mean register at FF, and no SRAM
       input misses hold before repair. Run R5: 48 to 63 ps before it at FF (``make clock-report``), with
       389 hold cells in the slice.
   * - B2
     - Between the top's east-edge scan ports and a slice's scan pins lie 100 to 700 um of spine wire
       (70 to 500 ps), so equal scan budgets at both levels put every instance's shift paths that much
       below the slice's own slack.
     - medium
     - The slice's scan budget is 3.7 ns against the top's 3.0 ns.
     - Flat runs F1 and F2, per-instance table in shift mode.
   * - B3
     - Four macro columns 133.4 um wide with three 20 um channels need 193.4 um against a 190 um slice.
     - low
     - Columns flush with both edges. Re-derived at the first synthesis, the slice is 216.216 x 146.88 um
       with channels of about 26.9 um.
     - Floorplan check in CI.
   * - B4
     - With ``rec_`` at the east end of each slice edge, the farthest record-bus pin is about 415 um from
       any bank position, beyond the 300 um that the budget allows.
     - medium
     - ``rec_`` is centred on every slice edge, the bank sits at the mean of the eight groups, and the
       budget derivation uses 320 um with about 150 ps of margin.
     - Flat runs F1 and F2, record-bus slack per instance.
   * - B5
     - The west half of a 36 um spine carries about 900 east-west wires, about 94% of its M4 and M6
       tracks.
     - medium
     - A 45 um spine, which the 3:1 outline with 192 um slices gives.
     - Top global route of run R3: no overflow beyond the adjusted capacity that free tracks did not
       absorb, and a clean detailed route.

Second set of cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Protection switching holds ``evt_ready`` low until a slice's event FIFO is full, so the slice issues
       no receive. The bank still holds 4 credits and sends four records, but a 2-entry buffer and the R3
       register hold only three, and the record bus has no ready.
     - high
     - The record buffer has four entries, one per credit, and a credit returns only when its entry
       leaves the buffer or its record is dropped before it.
     - Slice bench ``+test=buffer`` (four records with ``evs_ready`` low and a full event FIFO).
   * - S2
     - Configuration lowers required min RX of a live session from 100 ms to 10 ms. The next record
       computes a 30 ms detect time at once, while the remote still sends every 100 ms until it sees the
       new value, so the session goes Down falsely.
     - high
     - The state word keeps the previous profile index. While the Poll Sequence runs, detection uses the
       larger required min RX of the two profiles and transmission the smaller desired min TX (RFC 5880,
       section 6.8.3). The remote's desired min TX is not stored, because it comes with every record.
     - Slice bench ``+test=poll``.
   * - S3
     - A command that removes a hash entry, followed on the bus by a record for the removed
       discriminator, either needs the single-port hash SRAM in the same cycle as the record's lookup, or
       writes after it, so the record still hits.
     - medium
     - A configuration item's hash read and write happen in its own R2 and R3 cycles, so hash accesses
       follow bus order, and the bank leaves the cycle after a configuration item to a slice empty.
     - Slice bench ``+test=hash``.
   * - S4
     - The plan put the SRAM clock branch about 40 ps after the registers that drive the SRAM inputs, which
       adds to the 55 ps of hold that those inputs need at FF instead of taking it away.
     - medium
     - The plan's sign was wrong. The layout clocks the SRAMs about 40 ps before the registers, which
       eases the hold of the SRAM inputs.
     - Slice sign-off timing run (setup at SS, hold at FF).
   * - S5
     - With the record buffer filled, a record is written back 15 cycles after the slice pins, and a record
       whose session has an expiry in flight waits up to 5 cycles more, against the 7 that the requirements
       allow without exception.
     - high
     - The spine holds a beat that may complete an item until every slice can carry it, so every item
       issues at R1 + 3 and writes back at R1 + 6. A receive whose session has an expiry in flight takes
       the expiry's result from the write buffer.
     - ``make latency`` (6 + 7 cycles in every phase) and ``make latency-queued-fails`` (the earlier RTL
       fails it).

Third set of cases
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L3-1
     - An expiry decides a re-arm to slot X + 1 at E3 while W = X. A tick and a slot load before the re-arm
       is issued at E3 + 3 put the bit into memory slot X + 1 after that slot was loaded, so the session
       wakes 64 slots late.
     - high
     - A re-arm is in flight from the edge that decides it. The wheel loads no slot from an expiry's read
       until its wake is found stale or its re-arm reaches the re-arm queue.
     - RTL assertions that W does not move between an expiry's decision and its re-arm and that a queued
       re-arm meets at most one load; slice bench ``+test=wheel`` and ``+test=hazard``.
   * - L3-2
     - A receive at R7 measures the woken slot X against W = X + 1 and re-arms away from it, so the expiry
       that reads next finds its wake stale and the due transmit moves one slot.
     - medium
     - Removed by the fix of L3-1, because W stays at X until the expiry decides. The outcome is stated
       under Receive against expiry.
     - Slice bench ``+test=hazard`` (the rows in which the receive goes first).
   * - L3-3
     - A flood of 4-beat MPLS frames whose packet ends in beat 3 reaches 200 receives per 1,000 cycles,
       because beat 2 waits as if it completed the frame.
     - medium
     - Not fixed. The specification states the limit, and the workload's 3-beat frames reach 250.
     - Top bench workload (250 receives and 247 expiries per 1,000 cycles). The figure of 200 follows from
       the rules and is not measured.
   * - L3-4
     - A reset of one cycle lets the top count credits that the slices send before their own reset.
     - medium
     - None needed in the RTL. The minimum of 8 edges keeps the top in reset until the slices' outputs
       are reset, and the specification now says so.
     - Top bench ``+test=resets``; ``make xcheck``.
   * - L3-5
     - The outcome of configuration writes in flight at a reset was not given, and the first item at
       the slice pins was given as 262 for a slice alone only.
     - medium
     - A write in flight is made whole or not at all. The first record can reach a slice alone at 260. In
       the engine the first completing beat of any frame, record or configuration, transfers at 265 at the
       earliest, and its item reaches the slices at 268 of their count (top edge 271).
     - Slice bench ``+test=resets``; top and engine bench ``+test=resets``.
   * - L3-6
     - With a backlog of slots and loads on every cycle, 3 issue re-arms and 1 expiry re-arm join a queued
       one, and a 4-entry queue loses one.
     - medium
     - The wheel already loads a slot only while its re-arm queue is empty. The arbitration of the wheel
       memory and the time from a wake to its read are now stated.
     - RTL assertion that the re-arm queue holds at most 3; slice bench ``+test=wheel``.
   * - L3-7
     - Where a configuration response waits and whether it competes with expiry transmits for the request
       queue was not given, so the edge that frees its credit was open.
     - medium
     - The response waits in a register of its own and goes ahead of queued requests at the next frame
       boundary. Its credit is freed on the edge at which the transmit builder takes it.
     - Slice bench ``+test=backpressure`` and ``+test=memories``.
   * - L3-8
     - An expiry that detects without an event reservation also skips the due transmit, while the
       Backpressure table said that transmits go on.
     - low
     - The Backpressure table and the Expiry text now say that the transmit of that session waits too.
     - Slice bench ``+test=backpressure``.
   * - L3-9
     - A reservation was used when the operation changed the state, so a change that raises no event would
       have kept an entry.
     - low
     - A reservation is used when the operation raises an event and released otherwise, as the RTL does.
     - RTL assertion in ``sl_evt`` that no push or release exceeds the reservations.
   * - L3-10
     - The row for a read at R1 - 3 gave R4 - E3 = 4, which cannot happen there, and the real case, an
       expiry that waited and read at R1 - 4, was missing.
     - low
     - The table has both rows now.
     - Slice bench ``+test=hazard``; latency probe (records against expiries of their session).

Eight-slice derivative
----------------------

The review of the eight-slice configuration read the requirements, the plan and the released six-slice
top (its RTL, floorplan, grid and run records) with the slice count set to eight, and its timing, routing
and drop figures were estimated from the released runs, not computed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bank sits at the mean of the record pin groups (x = 543.564 um), which is 342.144 um from the
       groups of the end columns (``g_slice[0]``, ``[1]``, ``[6]`` and ``[7]``) against 228.096 um at six
       slices. The 114 um more cost about 89 ps at the plan's 250 ps per 320 um. On the arrivals of F1
       (records 465 ps, credits 375 ps) records then reach the pins near 554 ps against the 520 ps of
       budget version 2 and credits near 464 ps against 430 ps, 34 ps worse than the slice alone.
       Recomputed on F4, where the end columns kept 80.2 ps over the slice's own slack on ``rec_*``
       (setup, func SS, ``g_slice[4]``) and 128.2 ps on ``crd_return`` (``g_slice[5]``), records end about
       9 ps worse than the slice alone and credits 39 ps better, inside the 20 ps rule by 11 ps only.
     - high
     - No budget change and no constraint per instance. The T6 bank either drives its long wires on
       faster layers with more drive, or is split into a west and an east half bank of the same stage,
       both loaded from T5, each with its own slices' credit returns. A placed trial decides, and the
       latency stays 6 + 7 cycles. The RTL builds the split form beyond six slices.
     - Record bank trials B8-0 to B8-3 (``runs/top8_bank.rst``): with one bank the end columns' records
       arrived 240 to 330 ps after the inner columns' at placement, so the bank is split, each half under
       its inner column's group with T5 beside the west half. Flat run F8 (``runs/flat_timing.rst``): every
       record, tick, reset and credit path of all eight instances is at least 25.2 ps better than the
       slice alone, both modes and corners, under budget versions 2 and 1.
   * - E2
     - From the east-edge scan ports to the scan pins of ``g_slice[0]`` and ``[1]`` is about 710 um of
       spine wire at eight slices, one column pitch more than the 480 um to the same slices at six, which
       costs about 180 ps in shift at SS. F4 kept 109.5 ps over the slice's own slack on that path
       (5,939.1 against 5,829.6 ps, setup, shift SS, ``g_slice[0]``), so at eight it would end about
       70 ps worse than the slice alone, against the 20 ps rule.
     - high
     - A top register at each slice chain end, in the spine beside its column, so that no scan wire runs
       from the east edge across the die to a slice. The chains stay within 600 flops, and the scan
       shift test uses the new lengths.
     - Flat run F8 in shift mode: every instance's scan pins are more than 3.5 ns better on setup than
       the slice alone. Scan shift simulation at eight slices (``make TOP_CONFIG=bfd_top8 scan-top``, run
       S8 in ``runs/top8_scan.rst``): 167 chains, the longest 569 flops, SCAN PASS.
   * - E3
     - The top's VSS share kept 0.06 points of margin at six slices (I1, 1.937% against 2.0%), at the
       south pins of ``g_slice[0]``, 42 um below the first VSS pad row (y = 50 um) and about 24 um from
       the nearest VSS pad column. The pads of each rail stand every 50 um from the die's south-west
       corner, VSS at x = 50, 100 um and on, so the 993.816 um die ends 43.8 um east of the last VSS pad
       column (x = 950 um), 35.8 um beyond the pad's edge, against 15.7 um at six. The south-east pins
       of ``g_slice[6]`` then lie about 42 um from both their nearest VSS pad column and row.
     - medium
     - The grid is re-derived with the slices' M6 pins: M8 straps of each net over the slices, on the
       pitch and offset of the same net's M6 pins in both row orientations, and feed points set with the
       die's edges. The own drop check runs on the floorplan's grid before the layout, and a grid change
       that the six-slice top shares is signed off again on it in the same release. Pads that straddle the
       die's edges moved the worst pin without lowering it, so the feed points stay on the chip's pad grid,
       and the six-slice top keeps its grid.
     - Own drop check G8 (``runs/top8_grid.rst``): on the floorplan's grid 0.846% (VDD) and 1.389% (VSS)
       to the slice pins against 1.534% and 1.942% on the released grid, and the same on the routed top
       with its cells (totals 1.286% and 1.871%). ``make TOP_CONFIG=bfd_top8 check-ir-floorplan-fails``
       refuses the grid without one slice's stacks.
   * - E4
     - The released 40.50 um spine offers about 1,636 tracks on M2, M4 and M6 at the router's derating
       (40.4 a um, SP1). SP2 routed 1,363 wires across its busiest cut (83% of them), and SP3 at 90% was
       past the knee. Four columns add the far columns' scan and credit wires near the bank, about 1,430
       at the busiest cut, which is 87%.
     - medium
     - The spine's height is re-derived from its track use for four columns. At most 45.09 um (167
       rows) keeps the die within its goal: 993.816 x 338.85 um is 336,755 um2 against 337,000 um2, and
       one more row gives 337,023 um2.
     - O8-0 to O8-2 (``runs/top8_outline.rst``): at 40.50 um the busiest cut carried 1,489 wires, 91% of
       the usable tracks, so the spine is 44.55 um (83% for that count), and the global route's overflow
       over the derated capacity fell from 6,484 to 2,157 gcell edges, all in the spine. The die is
       336,218 um2.
   * - E5
     - The top's own flops grow by about a thousand (a fourth transmit node, per-slice credit logic, the
       split bank), past 14 chains of 600. Recomputed on the first eight-slice synthesis (O8), the top has
       8,269 flops, 676 more than the 7,593 of R6, in 14 chains of at most 591 flops and 131 flops below
       14 x 600. A split bank adds a second copy of the bank's 238 shared field flops and of its tick and
       reset flops, 240 in all, which needs a 15th chain.
     - low
     - The top's chain count is re-derived from its flops, at most 600 a chain. With the split bank the
       top has 15 chains beyond six slices.
     - The stitch of O8-2: 8,509 top flops in 15 chains of 568 and 557, and the scan shift simulation at
       eight slices, which measures every chain against 600 (S8).

Hand-off reading of release 1.1
-------------------------------

The fifth set came from reading release 1.1 as chip integration would receive it: the README, the flat
timing, grid and nested-DRC run records, ``signoff/pending``, the routed picture of ``bfd_top8``, the top's
constraints, the flat timing script and the hand-off constraints. The RTL stayed frozen for these fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Flat timing reads the wrong clock reference for the engine's own ports. F8 reports -22.05 ps setup
       at SS on 31 ends (``rx_tdata`` into ``u_rx_parse``) and -14.61 ps hold at FF on ``evt_data``. The
       top's constraints take the register nearest the mean clock arrival, and in the flat netlist that
       mean takes in the slices' 86,056 registers, about 37 ps later than the engine's own. Chip
       integration times the engine against the hand-off constraints, whose budgets count from one named
       register. Shift mode was not searched.
     - high
     - The flat sessions read the engine's hand-off constraints of their mode, and search every end of
       the flat design by class (engine ports, slice ports, inside each slice, engine registers, overall)
       in both modes at SS and FF. The table fails on any negative slack in any class.
     - Flat run F9 on the release 1.1 layouts: no negative end in any class of either engine; the old
       reference gives F8's misses again and 58 more in shift mode. ``make flat-timing-fails`` (CI) with a
       case of one negative end. Flat run F10 on the release 1.2 layouts.
   * - G2
     - Sign-off's drop reads 2.36% (eight slices) and 4.45% (six) against the top's 2.0%, with each
       slice's current on its centre line, while the own check with the current at the M6 pins passes.
       The six-slice grid keeps 0.06 points of VSS margin in the own check.
     - medium
     - M8 straps of 2.0 um over the slices in the free bands between the pin pairs, of alternate nets,
       1.0 um or more from the pins, with a via array at every M9 strap of their net, at six and eight
       slices (grid A). The straps over the pins, which broke the deck's M8 spacing, are gone.
     - Grid trials GA and GB (``runs/top_grid.rst``): grid A reads 1.825% in sign-off at eight slices, and
       0.640% / 1.230% in the own check on the floorplan. Whole sign-off runs R11 and R12.
   * - G3
     - The slice's via pads on the SRAM supply bars (120 x 96 nm) are legal only with the bar under them.
       Sign-off draws the bar at the slice, not inside a hardened slice at the top, which gives 16,708
       (eight slices) and 12,995 (six) ``M4.W.3`` markers.
     - medium
     - The slice draws each supply bar again as an M4 strip of its net, exactly over the bar, at its
       final stage. Netlist, placement and routing stay as released.
     - DEF comparison D2 (``runs/drc_nested.rst``): only 1,024 M4 strips inside the SRAM footprints differ.
       Slice run R10 (SIGNOFF PASS). ``make check-drc-nested`` expects no marker, and refuses the release
       1.1 report (16,708). Whole runs R11 and R12.
   * - G4
     - The eight-slice release bars (``--release``) were run before its record rows existed, and failed on
       ``record`` too.
     - low
     - The release runs of all three levels follow their record rows.
     - Release runs R13 to R15 (``runs/release.rst``).

Area recovery (release 1.3)
---------------------------

The sixth set came from reading the plan for the area recovery and the released design, before any
RTL change, and H1 from reading release 1.2's sign-off reports. Depths and rates in the review were
worked out from the RTL and the interface specification, not simulated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A slice returns a credit only with an event entry reserved for it, so an event FIFO below 4
       entries never holds all 4 credits, and the spine, which takes a configuration frame only with
       every slice's 4 credits, never takes the first one after reset. At 6 entries a detect expiry is
       postponed slot after slot during a flood.
     - high
     - The slice's 8-entry event FIFO keeps its depth. The top's 32-entry event queue was tried at 16
       to 30 entries and kept at 32, because the locked engine bench's ``order`` run fails below 31:
       with ``evt_ready`` low the queue's depth is how many state changes the engine absorbs before
       ``rx_tready`` falls (implementation plan, Event queue).
     - The locked slice bench's ``buffer`` and ``flood`` runs and the engine bench's ``order`` run in
       every function run of release 1.3 (R16 to R18).
   * - A2
     - A frame leaves the transmit FIFO only when its checksum patch is stored, 3 edges after its last
       beat, so a lone slice streaming 5-beat frames needs 8 entries; at 5 it sends one frame every 8
       cycles and postpones transmits with ``txs_ready`` high.
     - high
     - The transmit FIFO (8 entries) and the request queue (4) keep their depths. The queue stores only
       the request fields that vary and rebuilds the constant ones at its head, which an assertion
       checks on every request.
     - ``make tx-burst``: one slice alone sends bursts of 4- and 5-beat frames at 250 per 1,000 cycles
       with ``txs_ready`` high, 512 frames, none postponed, ``room_rearms`` 0. ``make tx-burst-fails``
       counts the FIFO full at 5 beats and sees 160 transmits postponed. A 5-beat frame holds the stream
       for 5 cycles, so the test allows 5 cycles next to a 5-beat frame. ``assert-queue-fields``.
   * - A3
     - About 9,300 slice flops give 16 chains instead of 19, which would change the slice's scan ports,
       the engines' scan port widths (128 and 167), the abstract and the locked benches' bindings.
     - medium
     - The scan ports keep their widths: 19 chains a slice, 14 top chains at six slices and 15 at eight.
       The chains get shorter.
     - ``make scan`` at both configurations: 19 slice chains of at most 506 flops, 128 engine chains of
       at most 519 at six slices and 167 of at most 546 at eight; the locked benches in R16 to R18.
   * - A4
     - With one record buffer entry and items 3 edges apart, the fourth item is lost without reaching
       R7 or the drop path: its event reservation is never released, and a lost configuration item
       never returns its credit, so the spine refuses configuration until reset.
     - medium
     - An item whose lookup result finds the head full goes to the drop path: it releases its event
       reservation, a configuration item frees its credit, and it is counted in ``lookup_misses``
       (interface specification, Record credits). The buffer bound and its refusals are rewritten for
       one entry.
     - ``make assert-close``: records 3 edges apart at the slice (3 of 12 dropped) and at the engine (20
       dropped), the sender's credits back at 4 and the next configuration item answered;
       ``assert-close-leak`` and ``assert-close-config`` fail on a dropped item that keeps its
       reservation or frees a credit it does not hold. ``make assert-bound`` (no item finds the head
       full in any bench run) and ``assert-buffer-full``.
   * - A5
     - The bank rule as first written repeated a failed trial: half banks at the means of their own
       groups overflowed 53,661 gcell edges (B8-1), and one bank at the mean put the end columns'
       records 240 to 330 ps late (B8-0).
     - low
     - The released rule stays: one bank at the mean of the record pin groups at six slices, and at
       eight each half bank under its inner column's ``rec_`` group, with T5 and the credit counters in
       the west half (B8-3).
     - The eight-slice global route: 866 congested gcells in its congestion report against
       release 1.2's 1,494. Flat run F11 within 20 ps on every instance of both engines.
   * - H1
     - Sign-off's ``drc`` judges a fifth of the windows of 10 um (680 of the eight-slice die's 3,400 in
       R11), and the same draw each run, so a marker in the other windows stays unseen.
     - medium
     - At the release, ``drc`` runs with two further ``--seed`` values on each level, each with its own
       output folder, and a marker found is fixed at its cause.
     - DRC runs H1-1 and H1-2 on the slice, both passing (``runs/release.rst``). The engines' runs H1-3
       to H1-6 were not run to their end, and stay open.

Spare cells and the metal-only change (release 1.4)
---------------------------------------------------

The seventh set came from reading the plan for the spare cells and the cause 4 change against the
released RTL of the receive update, event FIFO and expiry, the interface specification, the flow's set-up
and ECO stages, the sign-off configurations and the Makefile. Patch sizes and delays in the review were
estimated by hand; the fixes were then built and measured in the runs named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The engines' netlists depend on the slice's slow Liberty, so a changed slice would synthesize and lay
       out both engines again, and the engine signed off would not be the frozen base.
     - high
     - The base slice and engines build from the base views. The changed slice builds in
       ``bfd_slice_eco``, and each engine's ECO stage only reads its base database with the changed
       slice's views, writes its final DEF and merges the changed slice's GDS.
     - Each engine's ``[frozen]`` against its base DEF in runs R26 and R27, and the base DEF digests at the
       base tag and the release (``runs/eco.rst``), which are equal.
   * - S2
     - Editing ``model/`` and ``tb/`` in place fails the locked bench, and a base rebuilt from a reversed
       patch changes the base's own make rules after the tag.
     - high
     - RTL, model and bench changes are patches in ``eco/`` applied to ``build/eco/source``; a patch that
       does not apply exactly stops the build. ECO configurations include the locked ECO limits and hold
       ``[frozen]``.
     - The lock check and the ECO configurations' lock, design and bench in CI, ``make eco-source-fails``,
       and the clean ``make signoff`` run C5.
   * - S3
     - A cone copy of each FIFO entry's next state is 100 to 125 gates, far more than the spares near the
       FIFO, and a chain of small spares on the ``evs_ready`` path misses setup. A one-bit patch gives
       cause 7, since cause 4 is 100 and cause 3 is 011.
     - medium
     - The patch reuses each entry's port a select and the receive update's record and to_down terms: 18
       gates and one flop, all three cause bits changed. The FIFO's spare clusters stand 1.5 um from its
       cells; at 9 um the first trial missed setup by 30 ps.
     - The patch list in ``runs/eco.rst``, and setup at SS in run R25 (+15.8 ps, on the FIFO entries'
       ``evs_ready`` paths).
   * - S4
     - The router's incremental route moves neighbouring wires and clock trunks on M5 and M6, which would
       change the slice's clock insertion delay that the engines were balanced to.
     - medium
     - The patch nets are routed on M2 to M4 in a scratch design in which every other net is special and
       spliced back. Two base nets on M5 and M6 that lose a register's pin are cut back on M2 and M3 and
       keep their upper wires.
     - ``[frozen]`` in run R25 holding V4, M5, V5 and M6, the comparison of every held net, and
       ``make eco-compare-views`` (clock latency at both corners as the base's).
   * - S5
     - Clusters kept out of the macro channels leave the units that most need spares without them, and a
       cell at the south end of channel B 43 um from the nearest cluster.
     - low
     - Only the SRAMs' pin-access strips stay clear; clusters run down each channel's centre, closer in
       channels A and B and beside the event FIFO.
     - ``make spare-report`` on the placed base slice: every cell within 29.2 um of a cluster.

Not checked in the review
-------------------------

Timing of the one-cycle expiry decision and of the R6 product at SS, the top's IR drop with the stated
feed points, and CI run time were estimated in the review, not computed. They are judged at the first
placed and the first routed runs.

Open
----

* L3-3: MPLS frames whose packet ends in beat 3 reach 200 receives per 1,000 cycles under a flood, below
  the 240 that the workload's frames reach. This is a stated limit of the specification and was not
  measured.
* The top's 32-entry event queue keeps its depth (A1): no bound from the slices limits it while
  ``evt_ready`` is low.
* H1 at the engines: the two further draws at six slices pass (H1-3, H1-4), and the eight-slice engine's (H1-5, H1-6) were not run.

Closed by the released layouts of commit ``ec66ca5``: the eight-slice flat misses of F12 and F13, three
slice port paths 23.6 to 32.1 ps worse flat than alone. In F15 every slice port path of both engines is
within 20 ps of the slice alone, and at six slices at least as good (least margin -13.4 ps at eight slices
and +7.1 ps at six).

S1's ``frozen`` item is no longer open. It concerns the release 1.4 change, whose ECO configurations and
scripts in ``eco/`` run only on the code of commit ``eaeb4ce``, since the layouts of ``ec66ca5`` build the
change from ``rtl/`` and lay out every level again. On that code sign-off's ``frozen`` check cannot compare
an engine after the change with its base, because the final DEF is the base's byte for byte, and
``make eco-engine-same`` stands in under a ``tool:`` row.

Closed at release 1.4: S1 to S5 as the table gives (S1's frozen check aside), and the six-slice end
columns' record margin (-18.3 ps in F11, within 6.5 ps in F12).

Closed at release 1.3: A1 to A5, H1 at the slice, and the eight-slice engine's hold margin at FF, +1.1 ps at
release 1.2 and +4.8 ps now (R18).

Closed at release 1.2: the top's drop in sign-off at both configurations (G2, 1.825% and 1.805%) and the
nested ``M4.W.3`` markers (G3), so both engines' ``tool:`` rows are gone.

Closed since the first full pass: B1's hold buffers (389 hold cells a slice in run R5, chains stitched in
clock-gate groups), L5 (engine bench ``+test=basic``), the spine height (40.50 um, runs SP1 to SP3), S4
(plan's clocking corrected) and L3-5 (the top bench expects the first completing beat after a
reset at 265 for a record frame, and the engine bench at 265 for a configuration frame).
