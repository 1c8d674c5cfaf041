Syros-BFD implementation plan
=============================

Syros-BFD runs BFD (RFC 5880) for 2,048 asynchronous sessions carried over MPLS, SR-MPLS and VXLAN
tunnels. It is built as eight identical hardened session slices of 256 sessions each, placed around a
dispatch spine. The spine parses received frames, sends each BFD control record to its slice over one
broadcast record bus, merges the slices' transmit streams onto one output stream, and queues session
events for protection switching. The kit is ASAP7 and the core clock runs at 1.0 GHz. What you see at the
ports and registers is specified in the *Syros-BFD interface specification*; this document gives the structure, the floorplan,
the clocking and the budgets, and derives the main sizes.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - slice
     - ``bfd_slice``
     - ``g_slice[0].u_slice`` to ``g_slice[5].u_slice``
     - 37,500
     - 7 SRAMs
   * - top
     - ``bfd_top``
     - 1
     - 29,600
     - 6 slices (42 SRAMs)

The planned cells are the sizes from the first synthesis. The requirements estimated 24,000 cells for a
slice and 14,000 for the top, and the locked sizes of the sign-off settings (48,000 and 28,000) are twice
these on purpose, because synthesis settings alone move a count by about half. The size check allows 1.5
times the locked size, so both levels are inside it.

The slice count is the parameter ``NUM_SLICES`` of ``bfd_top`` (planned 8, allowed 6 to 8), with 256
sessions in each slice. It is set once, after the first synthesis, to the value that brings the total
nearest 206,000 cells. The slice synthesized to 37,463 cells and the top to about 30,200, so six slices
(254,937 cells) come nearest, and the engine is built with six and 1,536 sessions. No slice parameter
differs between instances, so one hardened slice serves every place.

There is one clock, ``core_clk`` on port ``clk``, and two modes: ``func`` at 1.000 ns and ``shift`` at
10.000 ns with ``scan_en`` held at 1. The reset ``rst_n`` is active low and synchronous, because nothing
in the engine is asynchronous.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Placed in
   * - ``rx_parse``
     - Input registers, encapsulation walk, extraction of the 24-byte record, stateless RFC 5880 checks,
       the zero-discriminator punt, conversion of intervals to ticks
     - west region
   * - ``cfg_parse``
     - Configuration frames to record-bus items, top registers and counters, local frames to the control
       plane
     - west region
   * - ``rx_hash``
     - Your Discriminator to slice number and two bucket indices
     - west region
   * - ``rec_bank``
     - Per-slice credits, arbitration of records and configuration items, the flop bank that drives the
       record bus, ``tick`` and ``rst_n`` to every slice
     - spine centre
   * - ``tx_merge``
     - One node per column, packet-atomic and weighted so that every slice gets an equal share, and the
       output stage ``tx_out``
     - spine and west region
   * - ``evt_queue``
     - Events from the slices, a 32-entry queue, the ``evt_`` output
     - spine, north-west

The receive path from the top port to the slice pins is six register stages. T1 captures the beat at the
west pins, T2 and T3 shift the record out of a two-beat window, T4 hashes, T5 is the transport stage into
the bank, and T6 is the bank itself. No record waits on this path or in a slice. ``rx_parse`` holds
``rx_tready`` low only on a beat that may complete a record or configuration frame, also while a command
waits in the top. A record's completing beat waits until the record can reach its state write-back in
6 + 7 cycles, whatever slice it hashes to. Completing beats and launches stay at least 4 cycles apart, the
bank must hold a credit for the record at each slice beyond the one that an item still uncharged will
take, and no slice command may be waiting with launch priority. A configuration frame's completing beat
needs the same spacing and priority rule, a credit at each slice with no item uncharged, and a free place
in the command queue. ``cfg_parse`` takes every command into its 4-entry command queue two cycles after its
completing beat. A top command makes its register write on that edge, and its response is built on the
next and waits at the head of the queue for the local-frame output. A slice command goes at once when the
queue is empty and its slice holds all 4 credits. Otherwise it waits until it is at the head and the bank
holds all 4 credits of its own slice, and records pass it. It gains launch priority, which holds the
records back, while every credit that its slice lacks belongs to a record sent in the last 5 cycles,
because those credits return on their own. The queue holds as many commands as the control plane may
have outstanding (4, a rule of the interface specification), so within that rule no configuration frame
waits for an earlier command, whichever output holds it. A single command register would make the next
configuration frame's completing beat, and every frame behind it, wait for a command that waits on a held
output. A punt never waits. One that the local-frame output
cannot take three cycles after its completing beat is dropped and counted in ``punt_drops``. ``rec_bank``
passes registered credit flags to ``rx_parse`` and ``cfg_parse`` for these rules, which the interface
specification states in its Latency section. The rule replaced queueing in the slice, because on the
frozen RTL the latency probe measured 15 cycles from the slice pins to write-back with the record buffer
filled, and a record whose session had an expiry in flight could wait 5 cycles more, against the 7 cycles
that the requirements allow.

Event queue
~~~~~~~~~~~

The top's event queue in ``evt_queue`` holds 32 events of 16 bits. Its size is not set by a bound on
the slices' events. While ``evt_ready`` is high, the stage of column 0 delivers at most one event per
cycle and the queue passes one per cycle to ``evt_``, so it holds at most one event, and 2 entries would
keep the rate. While ``evt_ready`` is low, the queue fills to its depth whatever the slices do, because a
slice frees an entry of its 8-entry FIFO as each event moves into the top and can then reserve it.
The slices' own bound (4 credits, 2 items in flight and the expiries that find a free entry) limits only
what waits in each slice.

The depth is therefore the number of state changes that the engine absorbs with ``evt_ready`` low before
the slices' FIFOs fill and records that would change a state are applied without the change, and the engine bench's
``order`` test depends on it. That test fills the queue with 32 events of slices 2 to 7 and then gives
every slice 8 more, which wait in the slices. Runs of it with 16, 24, 28, 29 and 30 entries ended with
events out of order or a receive stream that never drained, and with 31 it passed. The queue keeps its 32
entries.

Slice units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sl_rx_in``
     - Pin registers, the one-entry record buffer after the lookup and its drop path, credit return
   * - ``sl_lookup``
     - Reads both hash ways on arrival and compares, executes the hash configuration items
   * - ``sl_rx_update``
     - RFC 5880 receive state machine, Poll and Final, detect-time product and deadline
   * - ``sl_state_port``
     - The single port of the state SRAM: issue rules, write buffer and forwarding between receives and
       expiries of one session
   * - ``sl_wheel``
     - 64-slot timer wheel of 256-bit due masks, slot scan and re-arm
   * - ``sl_expiry``
     - Transmit or detect decision for each woken session, and the clear of ``remote_disc`` in Down
   * - ``sl_tx_build``
     - Template fill, appended UDP header and control packet, lengths and checksums, 8-beat output FIFO
   * - ``sl_cfg``
     - Configuration access to every memory and counter, the profile table, the memory clear after reset
   * - ``sl_evt``
     - 8-entry event FIFO, with the reservations that credits and expiries carry

The receive pipeline in the slice counts edges from R1, the edge that captures the record at the slice
pins. R2 reads both hash ways, R3 registers the hit and the session index, R4 reads the state word, R5
registers it with the agreed interval, R6 registers the detect-time product and the next state, and R7
writes the state word back. An item issues at R4 = R1 + 3 without waiting and owns its R4 read and R7
write, so the record buffer holds it only from R3 to R4. An expiry reads in a cycle that no issue owns and
that is not one of the two cycles before an issue, decides at E3, two cycles after its read or three
when it waits for a receive of the same session, and parks its result in a one-entry write buffer that
writes in the next free cycle. A receive of the same session
that reads while the buffer holds the expiry's word takes it at R5, with ``next_tx`` and
``armed_slot`` as the buffer completes them, and writes the combined word at R7, and the buffer is then
released without a write. The wheel loads no slot from an expiry's read until that expiry's re-arm has
reached its re-arm queue, so W stays at the woken slot while the expiry is in flight and its re-arm cannot
miss its slot. One receive and one expiry complete every 4 cycles.

``sl_evt`` reserves an event entry for each credit that the slice returns while an entry is free, and
otherwise the credit goes back without one, except the credit that would give the spine all four, which
waits for an entry. The slice counts the reservations that its credits at the spine carry and gives one
to each item at R1 while the count is above 0. While entries are free it tops the count up, one a cycle,
after the returns and ahead of the expiries. A record without a reservation that would change the
session's state is applied at R7 without the change and counted in ``rx_ignored``, so receives still
refresh deadlines while ``evt_`` is held. A change to Down that it cannot make is kept in a per-session
note, 256 x 2 flops in ``sl_rx_update``, because a remote can fall silent after signalling Down or
AdminDown. The note makes later records of the session carry the noted state, and ``sl_expiry`` takes the
session Down with the note's cause at its next wake with a reservation, so a held ``evt_`` delays the
event and does not change it. A configuration item always holds a reservation, because the spine
launches it only with all four credits, and an assertion checks this.

Record buffer
~~~~~~~~~~~~~

The record buffer in ``sl_rx_in`` sits between the lookup and the state port. It is a single entry, the
head, of 202 bits (the operation, the session and the 192-bit item) with a valid bit, and it drives the
issue directly from its registers. A lookup result is loaded into the head at its R3 when the head is
empty. The head keeps an issued item until R5, because it also serves as the R4 register of the
operation, the session and the item, which ``sl_state_port`` passes on as ``r4_op``, ``r4_session`` and
``r4_data``. The valid bit falls at the issue, so a result that arrives on the issue edge finds the head
full.

One entry is enough under the three rules of the sender in the interface specification, section Record
credits. An item issues at its R4 when the head is valid, the memory clear is done, the previous issue
was at least 4 edges earlier and, for a configuration item, the previous response has been taken. Rule 1
keeps items off the pins until the slice returns its first credit, which it does only after the clear.
Rule 2 keeps items at least 4 edges apart, so when the item ahead issued at its own R1 + 3, the spacing is
met. Rule 3 sends a configuration item only while the sender holds all 4 credits, and the credit of the
configuration item ahead comes back only after its response has been taken, so the response register is
free. By induction from the reset every item issues at R3 + 1, and the next result arrives at least 3
edges after the head has emptied, at R5 + 2 of the item ahead or later.

A sender that breaks rule 2 or 3 can make a result arrive while the head still holds the item ahead,
because that item waits for its issue or issues on that edge. The result then goes to the drop path of a
lookup miss instead of a queue, so that no credit is ever stranded:

.. list-table::
   :header-rows: 1

   * - What the dropped item holds
     - How it is given back
   * - Its event reservation
     - ``evt_cancel_drop`` on the edge after R3, as for a miss
   * - A configuration item's credit
     - Added to the credits held on the edge after R3, because its response never comes
   * - A record's credit
     - Already freed at R1
   * - Its count
     - ``lookup_misses`` (slice register 3) steps, and ``rx_records`` does not

The slice returns the freed credits in the usual way, so the spine's count for the slice goes back to 4
once the items have passed. The sender loses the dropped items and the responses of dropped
configuration items, which it can see in ``lookup_misses``. Until release 1.3 entries 1 to 3 held such
items instead, 606 flops with their shift and write multiplexers that no item reached under the rules,
and the state port copied the head into R4 registers of its own (202 flops). The credit count is
``RECORD_CREDITS`` of the package and no longer depends on the buffer's size.

These checks hold the rules in simulation:

* The assertions in ``sl_rx_in`` fire when the sender breaks rule 1, 2 or 3, and on every item dropped
  at a full head (``record buffer full``). The one in ``sl_state_port`` fires when an item waits in the
  head instead of issuing at R1 + 3.
* ``make assert-fails`` shows them firing on stimulus that breaks the rules (``tests/assertions``).
* ``tests/assertions/record_buffer_bound.sv`` is bound into every ``sl_rx_in`` from outside the RTL. It
  checks that no lookup result arrives while the head holds an item and that an item in the head issues
  on the next edge. ``make assert-bound`` runs it over the slice traffic bench, the latency probe, the
  slice bench and both engine benches.
* ``make assert-close`` runs records 3 edges apart to the end, in the slice traffic bench and from the
  engine's record bank, and checks that the drops are counted, that the sender gets all 4 credits back
  and that the next configuration item is answered.

With the first 12 records of the slice traffic bench sent 3 edges apart, 3 records were dropped and the
bench ended with all 4 credits back. With half of its flood sent as configuration items on any credit, all
4 credits also came back, and 268 of the 304 responses, because dropped configuration items get none. The
bound is shown in simulation only. No formal proof of it was run.

Storage bounds
~~~~~~~~~~~~~~

Three more stores of the slice are sized by a bound that the specification gives, and an assertion or
a write check holds each bound in every bench run.

.. list-table::
   :header-rows: 1

   * - Store
     - Size
     - Bound
     - Held by
   * - Re-arm queue in ``sl_wheel``
     - 3 entries of 20 bits
     - At most 3 re-arms wait (interface specification, section The state port)
     - The ``re-arm queue overflow`` assertion
   * - Transmit request queue in ``sl_tx_queue``
     - 4 entries of 121 bits
     - The version, the C, A, D and M bits, the length, My Discriminator and the echo interval of a
       requested packet are constants, so only the session and 113 bits of the packet are stored
     - An assertion that every request equals the packet rebuilt from the stored fields
   * - Profile table in ``sl_cfg``
     - 16 entries of 118 bits
     - ``tx_ticks`` and ``rx_ticks`` are at most 2^23 - 1, so each is stored in 23 bits
     - A PROFILE write with bit 23 of either field set is refused with status 4

Memories
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Size (um)
     - Per slice
     - Use
   * - ``sram_256x128``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     - session state, session tunnel fields
   * - ``sram_64x256``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 3
     - two template halves, timer wheel
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
     - hash ways

The macros have typical timing views only, so they carry a 10% derate: the 218 ps access becomes 240 ps
and the 50 ps setup and hold become 55 ps. The kit's simulation models do not serve, because two of them
OR new data into the word and the third is an empty stub. The project's own models under ``models/``
replace the word on a write, return the old word during a write, and hold the output while the macro is
not enabled.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``clock_gate``) serve the transmit builder's wide registers,
the wheel scan register and the configuration registers, with their test enable on ``scan_en``.

Floorplan
---------

Utilization here is the standard-cell area of the scan-inserted netlist with taps, plus the macro area,
over the core area.

Slice
~~~~~

The slice was planned at about 192 x 127 um (1.5:1). At the first synthesis 6,006 um2 of cells, 805 um2
more for the scan flops, about 170 um2 of taps and 8,882 um2 of SRAMs need a core of 30,512 um2 at 52%,
so the slice was 216.216 x 146.88 um (1.47:1) up to release 1.2. This release takes the outline from its
own netlist with the same rule (``make slice-outline``). Its 37,875 cells take 5,832 um2, the scan flops
(10,143) add 739 um2, and with 91 um2 of taps and end caps and the SRAMs they need a core of 212.922 x
140.4 um (3943 sites by 520 rows) at 52%. The die adds 1.08 um at the west and east edges and 2.16 um
at the south and north edges, so the slice is 215.082 x 144.72 um (31,127 um2, 1.49:1). Its ports lie
on the north edge and the SRAMs stand along the south edge in four columns, each macro's pin edge (west
in R0) facing a channel.

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - Macros (orientation)
     - Channel it faces
   * - A, at the west edge
     - template halves, stacked (MY)
     - A: transmit builder
   * - B
     - tunnel fields (R0) back to back with state (MY)
     - A and B
   * - C
     - hash way 0 (R0) back to back with hash way 1 (MY)
     - B: lookup, state port, receive update, expiry; C
   * - D, at the east edge
     - wheel (R0)
     - C: wheel

The columns are 33.25 + 33.44 + 33.44 + 33.25 = 133.4 um wide together. Flush with the west and east
edges of the 208.548 um core, they leave three channels of about (208.548 - 133.4 - 2 x 2.0) / 3 = 23.7 um
outside the 2 um macro halos. The band between the macros and the north
edge holds the pin registers, the record buffer, the transmit FIFO and the event FIFO, each below its own
pins. The pins run from west to east in one order: ``txs_``, ``rec_`` (centred on the edge), ``crd_``,
``clk``, ``rst_n``, ``tick``, ``evs_``, ``scan_``.

Top
~~~

The top was planned at about 897 x 299 um (3:1) for four slice columns. A west region of about 93 um
holds the receive and transmit pin registers, ``rx_parse``, ``cfg_parse``, ``rx_hash`` and the transmit
output stage. East of it, three columns of slices sit on each side of a 40.5 um spine. On the grids of the
sites and the M5 tracks that gives 93.312 + 2 x 226.800 + 215.082 = 761.994 um by 2 x 144.72 + 40.50 =
329.94 um, about 2.31:1, with 11.718 um channels. The plan's 3:1 held only for four columns.
The south row is placed R0 and the north row MX, so that both face the spine with one pin order.
The channels between columns are at most 12 um, and the slices are flush with the die's north and south
edges.
The spine carries the record bus both ways from the bank at its centre, one transmit stream and one event
chain westward between the column nodes, and the scan wires to the east edge. The spine was planned at 45 um for about 900
east-west wires in the west half of four columns. With three columns the routed engine carries up to
1,357 wires across one cut of it on M2, M4 and M6, and the global router keeps half of M2 and a fifth of
M4 and M6 in reserve, which leaves 40.4 usable tracks per um. The busiest cut therefore needs 33.6 um,
and 40.5 um (150 rows) routes with no edge short of tracks while 37.5 um uses most of the router's
reserve.

Clocking
--------

The top's tree enters at ``clk`` on the west edge and runs east along the spine. Each slice clock pin is
a sink with the slice's own insertion delay, so that the slice's port registers and the spine registers
that they talk to are clocked within 30 ps. Inside the slice each SRAM clock pin has its own buffer, fed from the
ungated tree about 40 ps before the mean register. The plan first put the SRAMs 40 ps later, but a later
SRAM clock adds to the hold that its inputs need, so the offset was turned (finding S4). The SRAM inputs
then meet their 55 ps hold with a few buffers, and the read paths gain the 40 ps.

Scan flops are stitched in clock-gate groups, the flops under one gate consecutive and groups and flops
in placement order, so that a chain crosses a gated branch only where it must, and the slice's tree is
built with a bound on its skew. Hold repair stops at its 5 ps margin (run record on hold repair).

The reset is staged twice in the top and twice in each slice. Scan uses muxed-D flops (SDFH, which invert)
in chains of at most 600 flops: N chains per slice and the rest at the top. The top's
``scan_in`` and ``scan_out`` ports are 8N plus the top's own chains.

Power
-----

The slice grid uses M1 rails and M5 and M6 straps, and its supply pins are its M6 straps. The top's mesh
is on M8 and M9 and reaches the slices' M6 pins and its own rails through M7 by via stacks. The top is fed
where the chip grid meets its M9 straps, under 16 um pads 50 um apart for each rail. The 3% static drop
limit is shared out as 1.0% inside the slice and 2.0% from the feed points to the slice pins, with 2 mW at
each SRAM, because the two levels' drops add. Signal routing is M1 to M6 in the slice and M1 to M7 at the
top.

Budgets
-------

A 650 ps slice input budget leaves 1000 - 650 - 30 = 320 ps for the path from the pin to the first
register inside the slice, so every record-bus bit is registered at the pin. On the top side, 650 ps
covers the bank's clock-to-output (about 100 ps), 320 um of buffered wire to the farthest ``rec_`` pin
(about 250 ps at SS), branching, OCV and the clock arrival difference between the bank and each slice,
and leaves about 150 ps of margin. The slice's scan ports carry the top's 3.0 ns plus up to 700 um of
spine wire, so their first budget is 3.7 ns.

SRAM read paths get the 240 ps access plus 55 ps setup, which leaves about 675 ps for logic, wire and
uncertainty. Standard cells are RVT and LVT, with SLVT used only where repair needs it, at most 32% of
cells.

.. list-table:: Slice port budgets, version 1 (func)
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
   * - ``rec_*``, ``tick``, ``rst_n``
     - in
     - 650 ps
   * - ``crd_return``
     - out
     - 650 ps
   * - ``txs_*``, ``evs_*``
     - out
     - 500 ps
   * - ``txs_ready``, ``evs_ready``
     - in
     - 500 ps
   * - ``scan_*`` (shift)
     - in and out
     - 3.7 ns

Eight-slice configuration
-------------------------

Release 1.1 adds the eight-slice engine ``bfd_top8`` beside the released six-slice engine, which stays as
released and buildable. It is a second configuration of the same RTL, the module ``bfd_top`` with
``NUM_SLICES`` = 8, and it serves the 2,048 sessions of the carrier's router. You build it with ``make
TOP_CONFIG=bfd_top8``. The configuration sets the define ``NUM_SLICES`` for synthesis and for the engine
bench, so no RTL file is edited for it. The slice is not rebuilt. Both engines place the slice that
release 1.0 signed off, with its GDS, abstract, Liberty views and constraint set (budget version 2).

.. list-table::
   :header-rows: 1

   * - Item
     - Six slices (release 1.0)
     - Eight slices (release 1.1)
   * - Level and sign-off configuration
     - ``bfd_top``, ``signoff/bfd_top.toml`` with ``bfd_top.limits.toml``
     - ``bfd_top8``, ``signoff/bfd_top8.toml`` with the locked ``bfd_top8.limits.toml``
   * - Define
     - ``NUM_SLICES`` = 6, the default
     - ``NUM_SLICES`` = 8
   * - Slice instances
     - ``g_slice[0].u_slice`` to ``g_slice[5].u_slice``
     - ``g_slice[0].u_slice`` to ``g_slice[7].u_slice``
   * - Sessions
     - 1,536
     - 2,048
   * - SRAMs
     - 42
     - 56
   * - Outline (um)
     - 761.994 x 329.94, three columns a side (2.31:1); 765.72 x 334.26 up to release 1.2
     - 988.794 x 333.99, four columns a side (2.96:1); 993.816 x 338.31 up to release 1.2
   * - Spine
     - 40.50 um (150 rows)
     - 44.55 um (165 rows, see `Spine height for four columns`_)
   * - Die area and goal
     - 251,412 um2 (255,950 up to release 1.2), at most 259,500 um2
     - 330,247 um2 (336,218 up to release 1.2), at most 337,000 um2
   * - Scan width
     - 6 x 19 + 14 = 128
     - 8 x 19 + 15 = 167
   * - Clock, modes, top ports and budgets
     - ``core_clk`` on ``clk``, ``func`` at 1.000 ns and ``shift`` at 10.000 ns
     - the same

The slice's constraint set was revised once, from the six-slice flat run, and is not revised again. It
must close in all eight places, so a slice port path that misses in one of them is fixed in the spine
(the bank's place, the layer and drive of its long wires) and never by a constraint per instance or a
third budget version. Flat timing covers all eight instances with the same 20 ps criterion. The receive
latency of 6 + 7 cycles and the throughput goals hold unchanged, because the admission rule in
``rx_parse`` and the pipeline in each slice do not depend on the slice count. The transmit merge and the
event order between slices follow the rules of the interface specification for any slice count (sections
Transmit merge and Event path).

The outline follows from the slice and the channel limit as it does at six slices. Slice origins sit on
the 0.432 um grid of the sites and the M5 tracks. A column pitch of at most 215.082 + 12 = 227.082 um is
525.7 steps of that grid, so the widest pitch on it is 525 x 0.432 = 226.800 um, and the channels are
11.718 um. With the west region of 93.312 um and four columns the die is 93.312 + 3 x 226.800 + 215.082
= 988.794 um wide. Its height is 2 x 144.72 um plus the spine, 333.99 um with the 44.55 um spine. Slice
2c is placed R0 at (93.312 + 226.800 c, 0) and slice 2c + 1 MX at the same x, flush with the north edge
(y = 189.27 um). The die is then 330,247 um2 at 2.96:1, within its goal and near the requirements' 3:1,
which the six-slice top missed. The spine heights do not depend on the slice's size, because they follow
from the spine's wire count.

Spine height for four columns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spine's height is derived again from its track use for four columns, as runs SP1 to SP3 derived it
for three (run record *Spine height for three slice columns*). There the router's derating left 40.4
usable tracks per um of spine on M2, M4 and M6, the 40.50 um spine carried 1,363 wires across its busiest
cut in SP2 (83% of those tracks) and routed cleanly, and SP3 at 90% was past the knee. Four columns add
the far columns' scan and credit wires near the bank, which the review puts at about 1,430 at the busiest
cut, 87% of the released spine's tracks. You therefore count the wires at the busiest cut of the
eight-slice top's routed spine and take the fewest rows on which they fill no more of the derated tracks
than in SP2. The height must not pass 45.09 um (167 rows), because 993.816 x (2 x 146.88 + 45.09) =
336,755 um2 is the largest die within the goal, and one more row gives 337,023 um2.

At the released 40.50 um the eight-slice top carried 1,489 wires at its busiest cut (x = 450 um), 91% of
the 1,636 usable tracks (run O8-0 in ``runs/top8_outline.rst``). SP2's 83% needs 1,489 / (0.83 x 40.4) =
44.4 um, so the spine is 44.55 um (165 rows). There the global route's overflow over the derated capacity
fell from 6,484 to 2,157 gcell edges (O8-2).

Record bank placement
~~~~~~~~~~~~~~~~~~~~~

The bank (T6 in ``rec_bank``) drives ``rec_*``, ``tick`` and ``rst_n`` of every slice and takes every
``crd_return``. At its place at the mean of the slices' ``rec_`` groups, x = 543.564 um in the middle of
the channel between columns 1 and 2, it lies 114.048 um from the groups of columns 1 and 2 and 342.144 um
from those of columns 0 and 3, against 228.096 um at most at six slices. Budget version 2 gives records
520 ps and credits 430 ps, keeping 50 ps in hand from F1, and the extra 114 um costs about 89 ps at this
plan's 250 ps per 320 um. On the margins of F4 the end columns' record paths then come out about 9 ps
worse than the slice alone, inside the 20 ps rule by 11 ps only, and the credit paths stay 39 ps better
(review finding E1).

The bank keeps its stage, so the latency stays 6 + 7 cycles. It can take one of two forms:

* One bank at the centre, whose long wires to columns 0 and 3 run on faster layers with stronger drivers.
* A west and an east half bank of the same stage, both loaded from T5, each driving its own four slices
  and taking their credit returns. At the means of their groups (x = 315.468 um and 771.660 um) each half
  is 114.048 um from its farthest group, 228.096 um from the centre, and the paths from T5 to the halves
  are the top's own, with a whole cycle each. The second half adds a copy of the bank's 238 shared field
  flops and of its tick and reset flops, 240 in all (see `Chain counts`_).

Beyond six slices the RTL builds the second form. Slices ``NUM_SLICES`` / 2 and above, 4 to 7 at eight
slices, take ``rec_op`` to ``rec_meta``, ``tick`` and ``rst_n`` from the east half's copy, which loads on
the same edges as the west half, so every slice still sees the item in the same cycle. At six slices the
bank stays one. The record bank trials B8-0 to B8-3 (``runs/top8_bank.rst``) placed both forms. With one
bank the end columns' records arrived 240 to 330 ps after the inner columns'. Halves at the means of their
groups overflowed the global route eight times over, because each copy's bus ran both ways from it. Each
half therefore sits under the ``rec_`` group of its inner column (x = 406.7 and 634.8 um), so that its bus
runs outward only and its farthest group lies one column pitch away, as at six slices. T5 and the credit
counters sit with the west half, where the records arrive, so that the spine between the halves carries
the bus once. The eight-slice flat run F8 (run record *Flat timing of the engine*) times all eight
instances in both modes at both corners.

Scan chain ends
~~~~~~~~~~~~~~~

The engine's scan ports stand on its east edge. At six slices the longest slice scan wire ran about
480 um, to column 0, and F4 kept 109.5 ps over the slice's own slack on it (setup, shift SS). At eight
slices column 1 stands as far from the east edge as column 0 did at six, and column 0 lies one column
pitch further west, about 710 um away. That costs about 180 ps more and would leave column 0's scan paths
about 70 ps worse than the slice alone, against the 20 ps rule (review finding E2).

Beyond six slices every slice chain therefore gets a top register at each end, placed in the spine beside
its column. The long wire then runs between an engine scan port and a top register, a path of the top's
own with the 10 ns shift period, and the slice's scan pins see only the short wire from the registers
beside them. The registers are plain flops and belong to the slice chain that they extend, so a chain
holds at most 567 + 2 = 569 flops between the engine's scan ports, within 600, and the top's own chains
do not include them. At eight slices they are 8 x 19 x 2 = 304 flops. The scan shift simulation at eight
slices (``make TOP_CONFIG=bfd_top8 scan-top``) shifts all 167 chains, the longest of 569 flops (run S8 in
``runs/top8_scan.rst``), and in F8 every instance's scan pins read more than 3.5 ns better on setup in
shift mode than the slice alone.

Grid and feed points
~~~~~~~~~~~~~~~~~~~~

The top's drop is judged by the project's own check with each slice's current at its M6 pins. At six
slices its VSS share kept 0.06 points of margin (run I1, 1.937% against 2.0%), at the south pins of
``g_slice[0]``, 42 um below the first VSS pad row. Over the slices the grid has only its M9 straps,
because M8 straps placed there without regard to the slices' pins put one net's strap over the other
net's pins, which then got no via stack (run record *Top IR drop with the slices' current at their pins*,
section I1). The feed points stand under pads every 50 um from the die's south-west corner (VSS columns at
50 um, 100 um and on), so the 993.816 um die ends 43.8 um east of the last VSS pad column at 950 um,
against 15.7 um at six slices, and the south-east pins of ``g_slice[6]`` lie about 42 um from both their
nearest VSS pad row and column (review finding E3).

The eight-slice top's grid is therefore derived from the slices' M6 pins. The slice's pins are 27 for
each net, 0.288 um high and 5.4 um apart, and the two nets' pins lie 0.384 um apart in pairs. In the
south row (R0) their centres stand at y = 2.673 + 5.4 k um (VSS) and 3.057 + 5.4 k um (VDD), k from 0 to
26, and in the north row (MX) the order of each pair turns. Between two pairs lies a free band of
4.728 um. Release 1.1 put an M8 strap of 0.488 um over each pin, which left the pair's straps 0.096 um
apart, and the deck flags that gap (``M8.S.6``, ``M8.S.8``, run record *Top grid under both drop models*).

Since release 1.2 both engines take the same rule. Each free band holds one M8 strap of 2.0 um, the deck's
largest M8 width, centred in the band and so 1.364 um from the pins and their via stacks on both sides,
because the deck wants 1.0 um between long M8 edges. The straps alternate between the nets from band to
band, 26 to a slice, and each has a via array of 14 x 18 cuts at every M9 strap of its net that crosses it.
The via stacks from the M9 straps down to the pins keep four cut columns. A pad's current then spreads east
and west over the slices on M8 as well as along its M9 strap. The grid stage writes the straps from the
pins that it finds on each placed slice, so both row orientations follow from the slice's abstract.

On the floorplan's grid, with the slices' current alone, the own check reads 0.640% (VDD) and 1.230%
(VSS) to the slice pins at eight slices and 0.656% and 1.195% at six, and sign-off's ``ir``, with each
slice on its centre line, reads 1.825% and 1.805% (run GA in ``runs/top_grid.rst``), against 2.36% and
4.45% on the grids of release 1.1. A grid with 16 cut columns in each via stack read 1.50% in sign-off but
moved the eight-slice layout's timing 86 ps, and was not taken (run GB), and its M7 pads, 1,742 nm wide,
break the deck's 640 nm limit (M7.W.2). Release 1.6's six-slice engine, whose slices draw more, takes 6
columns (602 nm), and the eight-slice engine keeps four. The own check refuses the grid
without the stacks over one slice. Pads that straddle the die's east and north edges were tried as extra
feed points at release 1.1 and moved the worst VSS pin only from ``g_slice[6]`` to ``g_slice[0]`` (run G8
in ``runs/top8_grid.rst``), so the feed points stay on the chip's 50 um pad grid from the south-west
corner, written again from the routed grid by ``make top-power``.

Chain counts
~~~~~~~~~~~~

The top's own chains are ceil(flops / 600) in number, because a chain holds at most 600 flops. The first
eight-slice floorplan (run B8-0 in ``runs/top8_bank.rst``), built before the bank was split, has 8,269 top
flops, 676 more than the 7,593 of the six-slice top in R6, in 13 chains of 591 flops and one of 586.
Fourteen chains hold 8,400 flops, and the 240 flops of the east half bank take the top to 8,509 and past
them. Beyond six slices the top therefore has 15 chains of its own, set in ``bfd_top`` from the slice
count, and the scan width at eight slices is 8 x 19 + 15 = 167. The stitch gives 14 chains of 568 flops
and one of 557 (run O8-2 in ``runs/top8_outline.rst``). The slice keeps its 19 chains, 18 of 567 flops and
one of 551, and the end registers of `Scan chain ends`_ count in those chains and not in the top's. The
stitch stops on a chain over 600 flops, and the scan shift simulation at eight slices measures every
chain's length and fails on one over 600.

Spare cells and the cause 4 change (release 1.4)
------------------------------------------------

Release 1.4 changes the slice's function after its base layers are fixed: a received AdminDown that
takes a session to Down raises cause 4 instead of cause 3 (see the interface specification, Events).
The change is made with spare cells and metal alone on a base layout that was signed off first and
tagged ``release-1.4-base``.

Spare cells
~~~~~~~~~~~

Every level's flow has a spare stage, ``4_spare``, between global placement and the scan stitch
(``flow/<level>/spares.tcl``). It finds its regions by query and adds clusters of the kinds below,
named ``spare_<region>_<number>_<kind>``. Gate inputs are tied low by a tie cell in each of the
cluster's two rows and their outputs are left open; gates and ties carry ``dont_touch``. Spare flops
are scan flops with D tied, clocked by ``core_clk`` through the tree and stitched into the chains by
location, so the shift test covers a flop that a change uses. Cells stand two sites apart, so that a
used spare's pins can still be reached beside a used neighbour's.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each cluster
   * - NAND2, NOR2, inverter, AO21
     - ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``AO21x1``
     - one, two in the dense clusters; the event FIFO clusters hold five AO21
   * - AOI21, AOI22, OAI22, XOR2, XNOR2
     - ``AOI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1``, ``XNOR2x1``
     - one
   * - buffers, hold delay
     - ``BUFx2``, ``BUFx4``, ``HB1xp67``
     - one of each, two hold cells beside the event FIFO
   * - scan flop
     - ``SDFHx1``
     - one, two in channels A and B
   * - tie
     - ``TIELOx1``
     - one a row

The slice's clusters stand on a grid of 40 by 32 um over the standard-cell rows, with a first row at a
30 um pitch in the band of the pin registers, 4 um below the core's north edge. Down the centre of each
macro channel they stand every 18 um in channel A (transmit builder), every 15 um in channel B (lookup,
state port, receive update, expiry) and every 30 um in channel C. Two more stand 1.5 um south and north
of the event FIFO's cells. Grid points inside a macro, its 2 um halo or the 4 um strip in front of its
pins are left out. The engines' clusters stand on a grid of 32 by 48 um over the west region (parser,
configuration, event queue and output stage), one in each record bank fence and one at the centre of
each transmit node's registers.

.. list-table::
   :header-rows: 1

   * - Level
     - Spare cells
     - Clusters
     - Share of placed cells
     - Farthest cell from a cluster
   * - slice
     - 476
     - 28
     - 1.30%
     - 29.2 um
   * - six-slice top
     - 380
     - 25
     - 1.11%
     - 188.1 um
   * - eight-slice top
     - 415
     - 27
     - 1.06%
     - 189.2 um

The figures come from ``make spare-report`` on each level's placed base (shares count the tie cells).
At the engines the farthest cells are the scan port buffers at the die's east edge, which no cluster
serves.

Before the plan was fixed, the base netlist was read for what the change reuses. The receive update's
two registered cause bits are driven by a NOR2 and a NAND2 of "record" and "not to_down", and the
received state's two bits at R5 are read through inverters. In each of the eight event FIFO entries,
bit 0's next state ANDs cause bit 0 with the entry's write select for port a, and bit 2's storage is
there with a next state built for a constant 0, which a port a write clears. The change therefore
needs a new cause bit 2 register, about ten gates in the receive update and one AND-OR gate an entry,
18 gates and one flop in all, against about 100 to 125 gates for a copy of each entry's cone. A first
placement of the FIFO clusters 9 um beside the FIFO missed setup by 30 ps on the entries' next state,
whose paths start at ``evs_ready`` with its 510 ps input budget, so the clusters now stand next to it.

The change
~~~~~~~~~~

The base design stays as tagged: ``rtl/``, ``model/``, ``tb/``, the constraints, the stages' scripts and
settings and the base sign-off configurations. The RTL, model and bench changes are patches in ``eco/``
that ``make eco-source`` applies to a copy under ``build/eco/source``, and a patch that does not apply
exactly stops the build. The ECO sign-off configurations (``signoff/bfd_slice_eco.toml`` and the two
engines') read that copy.

The slice's change is a script of connections on the base's final DEF, generated by
``eco/bfd_slice/find_patch.py`` from the base's final netlist and DEF and committed as
``eco/bfd_slice/patch.tcl``. It uses only base nets whose wires lie on M4 or below, and places each gate
on the nearest free spare of its kind. Base gates that the change leaves dead stay in place. The steps
are these:

1. ``eco/bfd_slice/apply.tcl`` makes and breaks the connections and takes the wires off every net whose
   pins changed.
2. ``eco/cut_wires.py`` cuts the two cause registers' old next-state nets, which run on M5 and M6,
   back from the pins they lose, keeping their upper wires.
3. ``eco/hold_nets.py`` writes a scratch DEF in which every other net is special, with its wires as
   special wires. ``eco/route_patch.tcl`` routes the patch nets there on M2 to M4.
   ``eco/splice_def.py`` puts their wiring back into the patched DEF.
4. ``eco/check_route.tcl`` runs the router's rule check on the whole die, and ``eco/compare_held.py``
   checks that every other net and every shape on M5 and above are as in the base.

Each engine is not laid out again. Its ECO stage (``eco/bfd_top/final.tcl``) reads the base engine's
database with the changed slice's views, writes its final DEF, netlist and parasitics, and
``flow/gds.py`` merges the changed slice's GDS. The slice's abstract and clock latency are compared with
the base's by ``make eco-compare-views``, because the engines were balanced to the base.
