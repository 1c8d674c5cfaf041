Area by unit, baseline B0 and attempts A1 to A3
===============================================

Release 1.3 takes out cells that no function needs, and every RTL or layout change that follows is judged
against this breakdown of release 1.2's layouts (baseline B0). It was made with ``make area
AREA_BUILD=<release 1.2 build>/flow AREA_LABEL=B0``, once with ``TOP_CONFIG=bfd_top8`` and once with
``TOP_CONFIG=bfd_top``, on the synthesized netlists, register records and stage DEFs of the slice and both
engines that run C3 built. The generator ``scripts/area_breakdown.py`` writes one text report and one TSV
for each level to ``build/flow/area/``. Each later attempt (A1, A2, A3) is read the same way and adds one
column to the tables below.

Method
------

A unit is a module instance of the RTL, such as ``u_tx_build.u_fifo`` or ``u_tx_merge.g_column[2].u_node``.
The generator reads the unit tree from the RTL itself. Clock gates and SRAMs are counted in the unit that
instances their wrapper.

* Registers are taken from the register record of synthesis, row by row, so each register has exactly
  one unit.
* The flat netlist gives a combinational cell no unit. Each gate is given to the unit of the registers,
  clock gates and SRAM inputs in its fan-out. Where the fan-out reaches several units, the gate goes to
  their deepest common unit, and to the row "shared by units" when only the level itself holds them all.
  Gates that drive only output ports, or only slice pins at the top, have rows of their own.
* Area is the synthesis area of each master, from the cell report of the same run. Macros (SRAMs in the
  slice, slices in the top) are left out of every row and given once below the table.
* Layout cells are found by comparing the instance sets of synthesis and of each stage DEF, from
  ``3_scan`` to ``9_eco`` and ``final``. The kind follows from the instance name that the stage gives
  (``input12``, ``rebuffer301``, ``clkbuf_leaf_7_clk``, ``hold55``, ``remap9``), and a cell whose master
  changes under its own name is resized. Threshold swaps, drive changes and function changes are counted
  apart, and the scan swap is not counted as a resize. The region is taken from the cell's final
  position, or for a removed cell from its last placed one.

The generator refuses any input it cannot attribute: an unknown module in the netlist, a unit that the
RTL does not hold, a line of the netlist or register record it cannot read, a layout cell whose name fits
no kind, and a missing file. ``make area-fails`` shows each refusal on the small inputs in
``tests/cases/``, and it is one of the checks of ``make ci``.

``make area-hierarchy`` checks the attribution. It synthesizes both levels again with every module kept,
the logic optimized across their borders and each cell then grouped into its module, and reads the
result with the same generator. On the release 1.2 RTL (with ``TOP_CONFIG=bfd_top8`` and the slice's
release 1.2 Liberty view) it gave the same 37,452 and 33,229 instances as the flat runs, and the same
cells, registers and area in every unit of both levels.

Regions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Extent
   * - Slice
     - pin band
     - from the top of the tallest macro column (A, 97.92 um) plus the 2.0 um macro halo to the north
       edge, y at least 99.92 um
   * - Slice
     - macro channels
     - below the band, between the columns: x 34.33 to 61.18, 94.62 to 121.55 and 154.99 to 181.87 um
   * - Slice
     - rest
     - below the band, over the shorter columns B, C and D and in the core margins
   * - Top
     - west region
     - the fences of the receive side, the transmit output stage and the event queue, x below 92.31 um
   * - Top
     - record bank
     - the bank's fences (two half banks at eight slices, one bank at six)
   * - Top
     - transmit nodes
     - the fences of the four column nodes of the transmit merge
   * - Top
     - spine
     - the rest of the band between the slice rows (y 147.88 to 190.43 um at eight slices), with the event
       nodes and the slice chain ends
   * - Top
     - rest
     - the channels between slice columns and the slices' halo

The top's fences are read from the REGIONS of its stage DEFs. The slice has none, so its regions follow
from the SRAM placement in the DEF, the SRAM sizes of the kit's LEF and the halo of the slice settings.

Slice at synthesis
------------------

The slice has 37,445 standard cells, the README's figure, beside its 7 SRAMs (37,452 instances in the
netlist). Cell areas add up to 5,933.5 um2, and the SRAMs to 8,680.1 um2. Synthesis removed 2,099
registers of the RTL as unused, and these are in no row.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (B0)
     - Area, um2 (B0)
     - Cells B0
   * - ``u_cfg``
     - 2,686
     - 1,187.3
     - 6,168
   * - ``u_tx_build.u_fifo``
     - 2,623
     - 1,027.4
     - 4,801
   * - ``u_tx_build``
     - 683
     - 604.0
     - 4,528
   * - ``u_wheel``
     - 810
     - 592.0
     - 4,304
   * - ``u_rx_in``
     - 1,055
     - 548.2
     - 3,589
   * - ``u_rx_update``
     - 758
     - 499.8
     - 3,266
   * - ``u_expiry``
     - 594
     - 445.8
     - 2,895
   * - ``u_tx_build.u_sum``
     - 241
     - 300.4
     - 2,220
   * - ``u_tx_build.u_queue``
     - 681
     - 203.7
     - 744
   * - ``u_rx_in.u_lookup``
     - 279
     - 109.2
     - 684
   * - ``u_state_port``
     - 229
     - 114.7
     - 676
   * - ``u_evt``
     - 115
     - 73.9
     - 449
   * - ``bfd_slice`` itself (reset and tick registers)
     - 3
     - 1.0
     - 5
   * - shared by units
     - 0
     - 211.5
     - 2,808
   * - to output ports only
     - 0
     - 14.5
     - 308
   * - Breakdown total
     - 10,757
     - 5,933.5
     - 37,445
   * - Netlist total, without SRAMs
     - 10,757
     - 5,933.5
     - 37,445

The transmit fill ``u_tx_build.u_fill`` has no registers of its own, so its gates are counted in
``u_tx_build``, whose registers they feed. The shared row is mostly the receive and expiry paths that
read the state word: 846 gates feed both ``u_expiry`` and ``u_rx_update``, and 470 more also feed
``u_state_port``. Then follow ``u_cfg`` with ``u_tx_build`` (289) and ``u_cfg`` with ``u_wheel`` (269).

Eight-slice top at synthesis
----------------------------

The top's own logic has 33,221 standard cells and 4,929.6 um2 beside its 8 slices. The README's 33,229
counts the slice instances too. Synthesis removed 134 registers of the RTL as unused.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers (B0)
     - Area, um2 (B0)
     - Cells B0
   * - ``u_rx_parse``
     - 1,617
     - 975.3
     - 6,534
   * - ``u_tx_merge.u_out``
     - 1,448
     - 718.1
     - 3,953
   * - ``u_rec_bank``
     - 1,016
     - 493.0
     - 3,398
   * - ``u_cfg_parse``
     - 982
     - 531.7
     - 3,375
   * - ``u_evt_queue``
     - 718
     - 398.0
     - 2,801
   * - ``u_tx_merge.g_column[0].u_node``
     - 621
     - 360.5
     - 2,278
   * - ``u_tx_merge.g_column[1].u_node``
     - 621
     - 354.1
     - 2,287
   * - ``u_tx_merge.g_column[2].u_node``
     - 621
     - 352.5
     - 2,247
   * - ``u_tx_merge.g_column[3].u_node``
     - 620
     - 336.6
     - 2,214
   * - ``u_tx_merge`` (shared by its nodes)
     - 0
     - 38.0
     - 868
   * - ``u_rx_hash``
     - 242
     - 145.0
     - 748
   * - ``bfd_top`` itself (slice chain ends, reset and tick)
     - 307
     - 116.6
     - 617
   * - shared by units
     - 0
     - 76.4
     - 1,278
   * - to output ports only
     - 0
     - 26.7
     - 458
   * - to slice pins only
     - 0
     - 7.2
     - 165
   * - Breakdown total
     - 8,813
     - 4,929.6
     - 33,221
   * - Netlist total, without slices
     - 8,813
     - 4,929.6
     - 33,221

Most shared gates lie between the receive side's units: ``u_cfg_parse`` with ``u_rx_hash`` (421), with
``u_rx_hash`` and ``u_rx_parse`` (280) and with ``u_rx_parse`` (247), and ``u_rec_bank`` with ``u_rx_hash``
(223). Each pair of neighbouring column nodes shares about 290 gates, counted in ``u_tx_merge``.

The six-slice top has 29,358 own cells, 7,593 registers and 4,338.4 um2 at synthesis, with three column
nodes of 2,227 to 2,284 cells.

Largest register groups
-----------------------

A group is a register name with its indices replaced by ``[*]``, summed over generate copies.

.. list-table::
   :header-rows: 1

   * - Slice group
     - Registers
     - Eight-slice top group
     - Registers
   * - ``u_tx_build.u_fifo.g_entry[*].value``
     - 2,096
     - ``u_tx_merge.g_column[*].u_node.main_beat``
     - 1,172
   * - ``u_cfg.g_profile[*].entry``
     - 1,920
     - ``u_tx_merge.g_column[*].u_node.skid_beat``
     - 1,172
   * - ``u_rx_in.entry_data``
     - 768
     - ``u_evt_queue.queue_item[*]``
     - 512
   * - ``u_tx_build.u_queue.g_entry[*].value``
     - 672
     - ``u_rx_parse.queue[*]``
     - 442
   * - ``u_cfg.counter``
     - 256
     - ``u_cfg_parse.counter[*]``
     - 384
   * - ``u_tx_build.beat_data``
     - 256
     - ``u_tx_merge.u_out.chain_head``
     - 293
   * - ``u_tx_build.tail_word``
     - 256
     - ``u_tx_merge.u_out.chain_skid``
     - 293
   * - ``u_tx_build.u_fifo.txs_data``
     - 256
     - ``u_tx_merge.u_out.main_beat``
     - 289
   * - ``u_wheel.pend_word``
     - 256
     - ``u_tx_merge.u_out.skid_beat``
     - 289
   * - ``u_wheel.scan_word``
     - 256
     - ``u_tx_merge.u_out.local_frame``
     - 272

Layout additions
----------------

Placement adds 5,136 cells to the slice (37,445 synthesized, 42,581 placed) and 15,016 to the eight-slice
top (33,221 and 48,237). These are the placed counts of the README, without taps, fill and decap. The
table gives the change from synthesis to the final DEF by kind. A resized cell keeps its count and is
listed for step 4, since resizing can grow the area.

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice B0
     - Eight-slice top B0
     - Six-slice top B0
   * - repair buffers
     - 3,163
     - 12,554
     - 8,301
   * - clock buffers
     - 1,076
     - 661
     - 429
   * - port buffers
     - 538
     - 815
     - 835
   * - hold cells
     - 410
     - 844
     - 1,018
   * - rebuilt logic
     - 395
     - 603
     - 607
   * - scan port gates
     - 0
     - 24
     - 28
   * - tie cells
     - 7
     - 2
     - 1
   * - removed synthesized cells
     - -453
     - -487
     - -414
   * - Net added
     - 5,136
     - 15,016
     - 10,805
   * - resized, drive
     - 1,514
     - 1,614
     - 1,211
   * - resized, threshold only
     - 3,589
     - 3,148
     - 2,673
   * - resized, other function
     - 1
     - 10
     - 8
   * - taps
     - 3,153
     - 13,828
     - 10,667
   * - fill
     - 23,189
     - 36,424
     - 29,470
   * - decap
     - 51,377
     - 237,230
     - 188,937

Of the eight-slice top's repair buffers, 12,588 are put in by the timing-driven global placement (4_global),
and detailed placement then removes 3,068 of them and adds 3,034 more. The slice's global placement adds
2,705. Hold repair puts 342 cells into the slice at the clock tree stage, 60 after routing and 8 in the
ECO. The top's clock buffers include its 16 slice clock delay buffers.

Slice by region (B0):

.. list-table::
   :header-rows: 1

   * - Kind
     - Pin band
     - Macro channels
     - Rest
   * - repair buffers
     - 1,054
     - 1,488
     - 621
   * - clock buffers
     - 460
     - 426
     - 190
   * - port buffers
     - 538
     - 0
     - 0
   * - hold cells
     - 333
     - 34
     - 43
   * - rebuilt logic
     - 159
     - 89
     - 147
   * - removed
     - 155
     - 87
     - 109
   * - resized, drive
     - 540
     - 653
     - 321

The slice's removed cells include 102 that global placement took out before they had a position. Its 7
tie cells (1 in the band, 6 in the channels) are left out of this table.

Eight-slice top by region (B0):

.. list-table::
   :header-rows: 1

   * - Kind
     - West region
     - Record bank
     - Transmit nodes
     - Spine
     - Rest
   * - repair buffers
     - 1,574
     - 1,408
     - 3,456
     - 6,075
     - 41
   * - clock buffers
     - 318
     - 76
     - 170
     - 97
     - 0
   * - port buffers
     - 595
     - 0
     - 0
     - 220
     - 0
   * - hold cells
     - 670
     - 1
     - 46
     - 127
     - 0
   * - rebuilt logic
     - 192
     - 40
     - 267
     - 96
     - 8
   * - removed
     - 139
     - 37
     - 238
     - 66
     - 7
   * - resized, drive
     - 653
     - 364
     - 370
     - 216
     - 11

Repair buffers in the spine and the transmit nodes, 9,531 together, are the largest addition of the
eight-slice engine, ahead of all that the slice adds. The spine's port buffers are those of the east-edge
scan ports, and its 24 scan port gates are not shown.

Attempts A1 to A3
-----------------

Release 1.3 made three attempts, one class of cells each, in this order: storage (A1), logic (A2) and
the cells that the layout adds (A3). Each was read at synthesis with ``scripts/area_breakdown.py`` and at
detailed placement (``6_detail``) with the same generator and the flow's own setup report at SS, with
scan flops, clock gates, derates and uncertainty and ideal clocks. A1 and A2 were placed with release
1.2's flow and slice outline (worktrees of commits ``2e9472b`` and ``bd3590b`` with the release 1.2 flow).
A3 is the release: the RTL of A2 with the flow and the slice outline of release 1.3, read on the layouts
of runs R16 to R18 (``make area AREA_LABEL=A3`` with ``TOP_CONFIG=bfd_top8`` and ``bfd_top``).

Slice at synthesis, cells and registers by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - B0 cells
     - A1 cells
     - A2 cells
     - B0 registers
     - A2 registers
   * - ``u_cfg``
     - 6,168
     - 6,080
     - 5,939
     - 2,686
     - 2,654
   * - ``u_tx_build.u_fifo``
     - 4,801
     - 4,816
     - 4,791
     - 2,623
     - 2,623
   * - ``u_tx_build``
     - 4,528
     - 4,193
     - 3,756
     - 683
     - 683
   * - ``u_wheel``
     - 4,304
     - 4,255
     - 4,274
     - 810
     - 790
   * - ``u_rx_in``
     - 3,589
     - 1,211
     - 1,213
     - 1,055
     - 447
   * - ``u_rx_update``
     - 3,266
     - 3,259
     - 3,043
     - 758
     - 725
   * - ``u_expiry``
     - 2,895
     - 2,796
     - 2,771
     - 594
     - 533
   * - ``u_tx_build.u_sum``
     - 2,220
     - 2,245
     - 2,186
     - 241
     - 241
   * - ``u_tx_build.u_queue``
     - 744
     - 546
     - 551
     - 681
     - 493
   * - ``u_rx_in.u_lookup``
     - 684
     - 695
     - 681
     - 279
     - 279
   * - ``u_state_port``
     - 676
     - 215
     - 214
     - 229
     - 27
   * - ``u_evt``
     - 449
     - 428
     - 462
     - 115
     - 115
   * - ``bfd_slice`` itself, shared and to ports
     - 3,121
     - 2,972
     - 3,111
     - 3
     - 3
   * - Total
     - 37,445
     - 33,711
     - 32,992
     - 10,757
     - 9,613

A1 takes the record buffer to its head (``u_rx_in``, -2,378 cells) and passes the head on as the state
port's R4 register (``u_state_port``, -461), stores only the varying fields of a transmit request
(``u_tx_build.u_queue``), keeps the profile table's two ticks fields in their specified 23 bits and the
re-arm queue at 3 entries. A2 builds the tail rotation in four stages and shares the template half
multiplexer (``u_tx_build``, -437), drops duplicated receive registers (``u_rx_update``) and the constant
fields of the expiry's request (``u_expiry``), and no longer zeroes the unread staging half of a tunnel
write (``u_cfg``). Cells move by a few dozen between units from run to run, as synthesis maps the shared
logic differently.

Eight-slice top's own logic at synthesis (A1 changed no top RTL, so its column is B0's):

.. list-table::
   :header-rows: 1

   * - Unit
     - B0 cells
     - A2 cells
     - B0 registers
     - A2 registers
   * - ``u_rx_parse``
     - 6,534
     - 5,324
     - 1,617
     - 1,351
   * - ``u_tx_merge.u_out``
     - 3,953
     - 4,186
     - 1,448
     - 1,416
   * - ``u_rec_bank``
     - 3,398
     - 1,979
     - 1,016
     - 1,016
   * - ``u_cfg_parse``
     - 3,375
     - 3,595
     - 982
     - 950
   * - ``u_evt_queue``
     - 2,801
     - 2,791
     - 718
     - 718
   * - ``u_tx_merge.g_column[0..3].u_node``
     - 9,026
     - 7,568
     - 2,483
     - 2,483
   * - ``u_tx_merge`` (shared by its nodes)
     - 868
     - 1,165
     - 0
     - 0
   * - ``u_rx_hash``
     - 748
     - 944
     - 242
     - 242
   * - ``bfd_top`` itself, shared and to ports or slices
     - 2,518
     - 1,314
     - 307
     - 307
   * - Total
     - 33,221
     - 28,866
     - 8,813
     - 8,483

The bank loads on every edge and keeps each field's complement (``u_rec_bank``, -1,419), the receive
parser aligns records in byte pairs and keeps a one-entry queue (``u_rx_parse``, -1,210), and each
skid stage feeds both of its registers from one multiplexer (the column nodes, -1,458). The six-slice top
goes from 29,358 to 25,556 cells and from 7,593 to 7,263 registers. The event queue keeps its 32
entries, because the locked engine bench fails below 31 (implementation plan, Event queue).

At detailed placement:

.. list-table::
   :header-rows: 1

   * - Level, figure
     - B0
     - A1
     - A2
     - A3 (release 1.3)
   * - Slice, cells placed at ``6_detail``
     - 40,851
     - 37,183
     - 36,604
     - 36,263
   * - Slice, setup at SS at ``6_detail``
     - +60.0 ps
     - +48.4 ps
     - +46.9 ps
     - +48.1 ps
   * - Slice, cells placed in the final layout
     - 42,581
     - \-
     - \-
     - 36,872
   * - Eight-slice top, cells placed at ``6_detail``
     - 46,732
     - as B0
     - 41,677
     - 38,684
   * - Eight-slice top, setup at SS at ``6_detail``
     - +63.1 ps
     - as B0
     - -36.9 ps
     - +60.7 ps
   * - Eight-slice top, cells placed in the final layout
     - 48,237
     - \-
     - \-
     - 40,353

Every attempt stayed within 5% of the period at placement. A2's top placed at -36.9 ps with release
1.2's flow, and its worst paths were not read; with the A3 flow it placed at +60.7 ps. A1 and A2 were
not taken past placement, so their final columns are empty.

A3 also keeps the top's global placement from repairing, so that detailed placement buffers the spine
once, on the legal placement. At first this held at both slice counts: the eight-slice top placed 40,353
cells and the six-slice one 33,725. Flat timing of those layouts (F11, first pass) found the six-slice engine's end columns taking
their records 30 to 42 ps later than the slice's budget allows, against the flat run's 20 ps: detailed
placement had hung chains of BUFx2 and BUFx3 slew buffers, at slews of 100 to 140 ps, on the record
bank's long nets, and the engine's own timing, which sees only the slice's view, had no reason to speed
them. Turning the router's crosstalk cures back on (13 to 34 ps late) or keeping each bank register's
true value (20 to 52 ps late) did not mend it, and the placer's own repair did (18.3 ps late at worst),
so the six-slice engine keeps it and gives up 1,047 of those cells (34,772 placed). At eight slices the
placer's repair made two slices' credit returns 33 to 55 ps late flat instead, so the eight-slice engine
keeps the layout without it (``placer_repair`` in the top's settings, run record *Flat timing of the
engine*, section F11).

A3 did not design the spine's repeater and register plan from its wire lengths, nor hold cells from the
clock-arrival plan. Both were planned for this attempt and left open: repair still buffers the spine's
long nets, and hold repair still works from the flow's own reference register, with a 20 ps guard on
the engine's inputs.

Layout additions at release 1.3 (A3), synthesis to the final DEF:

.. list-table::
   :header-rows: 1

   * - Kind
     - Slice B0
     - Slice A3
     - Eight-slice top B0
     - Eight-slice top A3
     - Six-slice top A3
   * - repair buffers
     - 3,163
     - 2,296
     - 12,554
     - 8,640
     - 7,136
   * - planned scan enable tree
     - \-
     - 218
     - \-
     - 179
     - 161
   * - clock buffers
     - 1,076
     - 514
     - 661
     - 529
     - 447
   * - port buffers
     - 538
     - 544
     - 815
     - 937
     - 858
   * - hold cells
     - 410
     - 240
     - 844
     - 1,008
     - 849
   * - rebuilt logic
     - 395
     - 1,325
     - 603
     - 644
     - 682
   * - scan port gates and tie cells
     - 7
     - 8
     - 26
     - 28
     - 23
   * - removed synthesized cells
     - -453
     - -1,265
     - -487
     - -478
     - -940
   * - Net added
     - 5,136
     - 3,880
     - 15,016
     - 11,487
     - 9,216

The scan enable's planned tree replaces about 600 repair cells at each level. The eight-slice top's
repair buffers fall by 3,914, in the spine and the transmit nodes from 9,531 to 6,204. Its hold cells
rise by 164, in the west region from 670 to 851, from the flow's 20 ps hold guard on the inputs (runs
R17, R18). The slice's rebuilt logic rose from 395 to 1,325 cells, with 1,265 cells
removed; which repairs rebuilt it was not read.

Totals, standard cells (slices times the slice, plus the top's own logic):

.. list-table::
   :header-rows: 1

   * - Figure
     - B0
     - Release 1.3
   * - Eight slices, at synthesis
     - 332,781 (8 x 37,445 + 33,221)
     - 292,802 (8 x 32,992 + 28,866)
   * - Eight slices, placed
     - 388,885 (8 x 42,581 + 48,237)
     - 335,329 (8 x 36,872 + 40,353)
   * - Six slices, at synthesis
     - 254,028 (6 x 37,445 + 29,358)
     - 223,508 (6 x 32,992 + 25,556)
   * - Six slices, placed
     - 295,649 (6 x 42,581 + 40,163)
     - 255,004 (6 x 36,872 + 34,772)

Release 1.2's README gave 332,789 for eight slices, with the 8 slice instances counted into the top. The
engine is still above the requirement's estimate of about 206,000. What the function needs holds most
of the rest: the transmit FIFO with its patch table (2,623 registers, 4,791 cells), the profile table
(1,888 registers in ``u_cfg``), the wheel's pending and scan words, the checksum adders, and at the top
the four column nodes' beat and skid registers, which the spine's pipeline plan needs to close the
period across the die.

Release 1.6
-----------

``make area`` on the released layouts of release 1.6 (every level from commit ``5c3a3e5``, the slice on
its outline of 215.082 x 144.72 um) counts 37,875 cells in the slice at synthesis (release 1.5: 33,220)
and 42,388 placed, of which 491 are spare; 32,823 in the eight-slice top (29,334) and 45,718 placed;
29,711 in the six-slice top (25,728) and 39,531 placed. The engines total 335,823 and 256,961 at
synthesis. Two units account for most of the growth. ``u_rx_update`` holds the remote notes, 256 x 2
flops with two write and two read ports (6,694 cells against 3,295), and ``u_cfg_parse`` the 4-entry
command queue, 896 flops (6,853 against 3,589 at eight slices). At the eight-slice top the layout adds
9,021 repair buffers and 1,718 hold cells (the README gives the units beside release 1.5's).

What the breakdown leaves out
-----------------------------

* The unit of a gate follows the fan-out rule above. A different rule, such as the fan-in, would move the
  shared gates, and a purely combinational module has no row.
* Areas are given at synthesis only. The layout rows are counts, and a resize's change of area is not
  measured.
* The per-stage tables of the text reports count a cell that is resized again, or added and removed at
  a later stage, at each stage. The kind tables above compare synthesis with the final DEF alone.
* The region is that of the cell's origin, which decides it for a cell on a region's edge.
* The six-slice top was read with the same rules, and only its totals are given here.
* Timing was not read, so the breakdown says nothing about which cells a path needs.
* ``make area-fails`` runs in ``make ci``.
