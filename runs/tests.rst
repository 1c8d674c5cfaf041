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

The order checks and ``+test=basic`` were then in the second engine bench only, which counts for mutants
and coverage but not at a release. Counted from the same mutant runs, the design's own bench alone caught
27 of 30 and 18 of 20, above the bars of 26 and 14.

M3 and M4: order checks in the engine's own bench, and the benches at eight slices
----------------------------------------------------------------------------------

At the release bars only the design's own bench counts, and the transmit node's deficit compare survived
it. The own engine bench (``tb/bfd_top_tb.sv``) now carries the order checks of the interface
specification's sections Transmit merge and Event path in two runs of its own, ``+test=order`` and
``+test=backlog``, twelve runs in all (commit ``63f4f90``). The merge check fills the merge from the east
slice alone with ``tx_tready`` low, queues every other slice's frames, a punt and a response behind it,
releases, and replays each node's share of the frames against the deficit rounds of the model. The event
check does the same with detects and ``evt_ready`` low. Before the reset every slice's deficit is brought
to 4 beats, so a deficit that survived the reset changes the order. ``+test=backlog`` drives the wheel's
backlog counter past 128 slots.

Run M3 drew the engine's mutants with the own bench alone, from a copy of ``signoff/bfd_top.toml``
without the second bench that was not committed:

.. list-table::
   :header-rows: 1

   * - Run
     - All
     - Control
     - Survivors
   * - M3, before (the released bench on the present RTL)
     - 27 of 30
     - 18 of 20
     - 9 (the deficit compare), 20, 22, 93 (an event stage's position adder), 99 (a lost deficit reset)
   * - M3, after
     - 28 of 30
     - 20 of 20
     - 20 (record buffer entry 1), 22 (transmit FIFO entry clock)

Run M4 drew them with both engine benches, as the sign-off configurations do, at six and at eight
slices:

.. list-table::
   :header-rows: 1

   * - Figure
     - Six slices
     - Eight slices
   * - Bench runs
     - 12 of 12
     - 12 of 12
   * - Lines and branches covered
     - 99.61% and 99.38%
     - 99.62% and 99.38%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 30 of 30 (one set aside), 19 of 20
   * - Workload figures
     - 1000, 250, 247
     - 1000, 250, 247

At eight slices the first draw left a stuck bit in the wheel's backlog counter (``backlog_minus_one[7]``,
which matters only at a backlog of 128 or more) alive, and ``+test=backlog`` was written for it. The one
survivor at eight is ``head_take`` of ``sl_rx_in`` stuck at 0, in the record buffer, which the sender's
rules never let hold a second item (implementation plan, Record buffer).

The second engine bench, the latency probe and the four-state reset check take the slice count from the
build's define. At eight slices the probe gives 6 and 7 cycles in every case (``make latency8``), and the
four-state check passes (``make xcheck-top8``). The four-state check also reads ``num_slices``; it was run
once by hand on the six-slice RTL built with ``NUM_SLICES`` = 8 and failed as it must (``XCHECK FAIL
num_slices``), but no make target holds that bad input.

Release 1.3
-----------

The draw follows the RTL, so release 1.3's draws are new. The record buffer's entries 1 to 3 are gone,
and with them the survivors of release 1.2 in those entries (``head_take`` at eight slices, an entry bit
at six). Three mutants survive the whole runs R16 to R18; R18 caught 30 of 30 and 19 of 20:

.. list-table::
   :header-rows: 1

   * - Run
     - Survivor
     - Better test
   * - R16, slice
     - ``result_op != OP_RECORD`` stuck at 1 in ``u_rx_in.overflow_config``: every dropped item frees a
       configuration credit. Only a sender that breaks its rules reaches the drop path, and the locked
       benches keep the rules.
     - ``make assert-close-config`` runs the engine's close-items case on a copy with that change and
       sees the slice report more credits held than the sender has (in CI through ``assert-close``)
   * - R17 and R18 (and the function runs of both engines)
     - the lookup's check compare stuck at 1 in ``g_slice[1]``: an entry whose discriminator matches but
       whose check field does not is taken as a hit. The engine benches never make such a collision.
     - ``make survivor-lookup-check`` runs the locked slice bench's ``hash`` test on a copy with that
       change, which fails with 4 errors (in CI)
   * - R17
     - an inverted clock on the gate of one transmit FIFO entry of ``g_slice[3]``, the survivor of
       releases 1.1 and 1.2, which writes the same data half a cycle early and which no port shows
     - none; it stays listed

Survivors of release 1.6: the command queue
-------------------------------------------

The command queue of release 1.6 left ``u_rx_parse.held_q`` stuck at 1 alive in both engines' mutant
runs (R36 and R37). With that change a waiting slice command launches on the first edge at which its
slice holds its fourth credit, without the cycle of held records before it, so a frame may complete on
the edge before the launch. A record that does so meets the command at the hash stage, the command is
launched again later, and the ports show nothing that the specification forbids. Only the assertion
in ``cfg_parse`` on a launch without a free item path fires, and this is all that the ``launch`` test
reaches. A
dropped frame or a top command that does so lets the command go between two completing beats fewer
than 11 edges apart. Two more cases had no test: a command beyond the input rule of 4 outstanding, and
a top read whose value changes while its response waits in the command queue. All three tests run in
the top bench's ``+test=latency +queue`` at both engines, in the simulator and in Verilator.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
     - Bad input, which must fail at six and eight slices
   * - ``held_q`` stuck at 1 (R36, R37)
     - ``launch_gap``: an ``rx_records`` read waits behind a response held in its slice, the output is
       released at 42 phases of a stream of one record and five dropped frames, and the read's count
       must place it in a gap of 11 edges or more between completing beats
     - ``make survivor-held-check``; caught in 3 of the 42 trials at six slices and 4 at eight, while
       the RTL's narrowest gap is exactly 11
   * - a fifth outstanding command
     - ``fifth_command``: three punts and four top reads wait with ``tx_tready`` low, the fifth command
       and the records behind it wait for 400 cycles, and the completing beat transfers after the first
       punt's last beat and no later than the first read's response
     - ``make queue-full-check``: the receive gate without ``command_full``
   * - a waiting top read whose value changes
     - ``queue_read``: two ``records_forwarded`` reads and a ``punt_interval`` read wait at the head of
       the queue while records pass them and a write behind them takes effect, and each returns the
       value of its c + 2
     - ``make queue-read-check``: a waiting top command answered with the values of the edge on which it
       leaves

Survivors of release 1.6: the remote notes
------------------------------------------

The engines' draws of release 1.6 left two mutants of the notes in ``sl_rx_update`` alive, and the slice
bench's ``note_many`` missed two more of the notes' clear. Each now has a make target that runs the
benches on a copy of the RTL with the change.

The clear survivor of R36 and R37 sits on one unrolled compare of the clear loop (line 586), for session
66 of ``g_slice[2]`` alone. Session 66 keeps its note when its own expiry takes it Down, and loses it
whenever another session's expiry takes that session Down. The ``notes`` test never noted session 66,
so it passed, and another draw can pick any session of any slice.

.. list-table::
   :header-rows: 1

   * - Runs
     - Survivor
     - Better test
   * - R36 and R37, ``g_slice[2]``, session 66
     - the note clear's session compare inverted for one session: its own Down keeps its note, and any
       other session's Down by an expiry clears it
     - ``note_sessions``, which the engine entry ``+test=notes +every_session`` runs after a reset, notes
       every session of every slice in one of two rounds (below). A lost note shows as a missing Down.
       ``make survivor-note-one-check`` makes the change for one session of one slice and sees the entry
       fail for session 66 of ``g_slice[2]``, 0 of ``g_slice[0]``, 255 of ``g_slice[5]``, 240 of
       ``g_slice[1]`` and 25 of ``g_slice[3]`` at six slices, and 137 of ``g_slice[7]`` and 0 of
       ``g_slice[4]`` at eight
   * - the same compare inverted for every session of one slice
     - an expiry that takes its session Down keeps that session's note and clears every other note of
       the slice
     - the engine bench's ``notes`` test notes three sessions in every slice in one ``evt_ready`` stall
       (in odd slices the lowest goes Down by a detect instead). The lowest goes Down first, and the two
       above it then find no note and raise no event.
       ``make survivor-note-clear-check`` puts the change in each slice in turn and sees the test fail
       14 times (six and eight slices), and the slice entry fail on ``note_order``
   * - the slice bench's ``note_many``
     - the clear compare as ``expiry_session >= n`` (a Down also clears every lower session's note), and
       a clear that skips session 0
     - ``note_order`` ends a stall in the middle of a scan, so the upper sessions go Down while the lower
       ones still hold their notes, and then holds a Down record of every Down session, which a note left
       after its Down would re-arm in the next slot. ``make survivor-note-session-check`` sees both fail
   * - R36 (``g_slice[7]``)
     - the notes' reset value inverted (2'd3 in place of empty)
     - caught in V4 by ``+test=notes +every_session``. Sign-off's change sits in the netlist's logic
       after ``note[n] <= NOTE_NONE``, which the reset and the clear share, so a clear then writes 3. The
       reset value changed alone in the RTL is not visible at the ports (below)

The reset value can act only on an enabled session. A note changes a decision only where the session is
Init or Up (the received state that ``noted`` replaces in ``sl_rx_update``, and the detect in
``sl_expiry``), and where a record without a reservation is applied to an enabled session that is not
AdminDown (the re-arm with offset 1). After reset the slice clears its state memory, so every session is
disabled in AdminDown. Only a full STATE write sets ``enable`` or moves a disabled session out of
AdminDown: remote and profile writes keep both fields, a receive needs an enabled session, and an expiry
only sets Down. The full write clears the note on its own R7 edge. From then on a note only takes values
that the items and the expiry write (empty, Down or AdminDown), so the value 3 never meets an enabled
session. No sequence of the specification's commands brings a session up without the write that clears
its note.

``make survivor-note-reset-equivalent`` backs this with runs. It applies the mutant with a probe that
reports a note of 3 read by an item or an expiry of an enabled session, and passes when five slice
entries (``resets``, ``basic``, ``hazard``, both note entries) and the engine tests ``notes``,
``resets``, ``backpressure`` and ``admin`` at eight slices pass with the probe silent. ``make
survivor-note-reset-probe-fails`` shows the probe firing on a copy whose full STATE write keeps the note.
The runs show no more than the traffic of these tests, and no proof was attempted.

``note_sessions`` creates all 256 sessions of every slice, with sessions 0 to 235 written straight into
Up with a silent remote and 236 to 255 in Down. In the first round it fills the event path with 236 to
255 while ``evt_ready`` is low, notes 1 to 235 by one Down or AdminDown record each, and gives session 0
a detect time of 2 ticks. Three ticks in the stall put all of them in one slot, and after the release
session 0 is woken first and goes Down by its detect, ahead of every noted session. The second round
brings 0, 40 to 139 and 236 to 255 Up again by records, fills the path with 20 to 39, and notes 40 to 139
and 236 to 255. One tick then loads their slot, session 0 is noted into the next slot, and ``evt_ready``
rises. The lower sessions of the slot find no entry and wait one slot, and those woken after the drain go
Down (the first at session 45 or 46 in every slice at six slices, 50 to 53 at eight), ahead of 236 to 255
and of session 0. Each round takes the Downs in any order and checks their causes, and fails when the
first Down of a slice is a session that the round must cover, so a change of the drain's timing shows as
a failure. The first round covers 1 to 235 and the second 0 and 236 to 255. No session of the test
transmits, so it does not write the tunnel words.

.. list-table::
   :header-rows: 1

   * - ``+test=notes +every_session`` on the RTL
     - Six slices
     - Eight slices
   * - edges simulated (the ``notes`` part alone: about 21,700 at eight)
     - 72,943
     - 94,517
   * - simulator, wall time
     - 3.6 s
     - 5.3 s
   * - Verilator, wall time of the run (build)
     - 13.0 s (410 s)
     - 22.2 s (392 s)

Most of the edges go to the 2 configuration commands of each session, about 7 edges each.

The make targets use the simulator only. Built by hand in Verilator, the slice's note entries and the
engine's ``notes`` test at six and eight slices pass on the RTL, and the clear mutant fails them (the slice
entry, ``g_slice[2]`` at six slices and ``g_slice[7]`` at eight). The entry ``+test=notes
+every_session`` passes in Verilator at six and eight slices on the RTL with the same edge counts as in
the simulator, and fails on the one-session mutant for session 66 of ``g_slice[2]`` at six slices and
137 of ``g_slice[7]`` at eight, with the same errors. Sign-off's ``bench``, ``coverage``,
``gatesim`` and ``mutants`` ran with the new entries on C6's layouts in runs V3 (six slices) and V4
(eight): every run passed, and the draws caught 29 of 30 and 19 of 20 (six) and 30 of 30 and 19 of 20
(eight). The survivors of R36 and R37 in the notes (session 66 of ``g_slice[2]`` at both engines, and
the reset and clear value of ``g_slice[7]`` at eight) and ``u_rx_parse.held_q`` are caught there. The
engine bench runs in sign-off under ``coverage`` and ``mutants`` only, not at gate level.

Weaknesses
----------

* ``make xcheck-top`` had built the engine with eight slices and a 104-bit scan port, so it never checked
  the six-slice engine. It now follows the define.
* The order check assumes that after the release every input with frames or events left is still waiting.
  A lost reset of an event stage's position is not checked, because the starting position is left open,
  the output stage's rule of serving node 0 first after a reset is not checked, and only the first local
  frame's place is checked exactly.
* The RTL moves an event stage's position also when it chooses the input that has just sent and that
  input turns out to have no event. This agrees with the words "as in the transmit merge" of the
  specification, though its position rules say "an event taken from".
* The template read assertion in the transmit builder fires only in the cycle of the read. The template
  read bench found 31 frames corrupted by a beat held in its register after a configuration access, and
  the assertion fired for 23; only that bench's frame check catches the rest.
* No test runs a configuration item dropped at a full record buffer to its end, since the benches would
  wait for a response that the slice never sends.
* The engine close-items case reads ``u_rec_bank.credit_count`` and the slice's ``lookup_misses`` counter by
  their internal names.
* ``launch_gap`` catches ``held_q`` only in the trials whose fourth credit comes back on the edge before
  a dropped frame. Those phases follow the slice's response timing, so a change there can leave the
  mutant uncaught, and ``make survivor-held-check`` then fails.
* The specification gives no exact edge for a place in the command queue to come free, so
  ``fifth_command`` bounds the completing beat of the fifth command from both sides (it transfers 6 edges
  after the release, between 1 and 8).
* The specification gives no edge at which a record is counted, so ``queue_read`` spaces the records 30
  edges or more ahead of each read to make its count exact.
* The ``note_order`` split falls 60 cycles into a scan of 33 wakes. The test fails when no session or
  every session goes Down in the split's slot, so a change of the scan's timing shows as a failure and
  not as a silent pass. It checks the outputs itself, because the model decides a slot at once, and
  reads the state words without the model.
* Only the engine's ``notes`` and ``note_sessions`` tests have another session go Down ahead of noted
  sessions. In the slice bench's note tests the first session to go Down is itself noted.
* The note clear mutants reach one engine slice through a parameter that the patch adds to three
  modules, and the one-session mutant adds a define to that. The patched copy with no slice changed
  passes the engine entry.
* ``note_sessions`` shows only the half of the one-session mutant that loses a note. The other half, a
  note kept after its session's own Down, shows at no port: a record that takes a Down session to Init
  or Up with an event entry clears the note, one without an entry changes no state, and a noted Down
  session is not woken into a detect.
* The second round of ``note_sessions`` depends on the drain after the release ending before the wake
  of session 236, about 400 edges later. Its first-Down check fails when it does not.
