Hold repair at its cause (H1, H2)
=================================

Every slice register is a muxed-D scan flop whose scan input is fed straight from the previous flop of its
chain, so a shift path has only the flop's clock-to-output (about 35 ps at FF) against the 8 ps hold
uncertainty and 7.6 ps of library hold. Such a path meets hold only where launch and capture share most
of their clock path, because the timer then credits the 5% on-chip variation back on the common part.
The slice has 39 clock gates, whose branches hold 6,657 of its 10,758 flops. The SRAM clock pins keep
their own buffers, fed about 40 ps before the mean register (finding B1), and no SRAM input missed hold
in any of these runs.

The runs started from the databases of ``build/flow`` as they stood at commit ``ef1a667`` (called H0
here, a later build than R2's, so its counts differ from those of R2), copied to ``build/flow-hold`` and built on from
the floorplan with eight threads. Figures are from the flow's own extraction with the kit's rules, in
the flow mode of the SDC, where ``scan_en`` is free and shift and capture paths are timed together.

Failing paths before repair
---------------------------

The table counts the hold misses of H0 after the slice's tree was built and before any repair. Launch
and capture are the clock arrivals at the two registers (early and late), or the reference register of
the port budget for a path from a port.

.. list-table::
   :header-rows: 1

   * - Class
     - Corner
     - Count
     - Worst (ps)
     - Launch / capture (ps)
     - Branches
   * - Scan input
     - FF
     - 173
     - -22.0
     - 156 / 190
     - 122 from one gated branch to another, 28 between gated and ungated flops
   * - Scan input
     - SS
     - 8
     - -51.9
     - 298 / 350
     - 7 from ``scan_in`` ports
   * - Functional D
     - FF
     - 149
     - -27.4
     - 159 / 188
     - all from ``rec_*`` and ``rst_n`` ports to ungated pin registers
   * - Functional D
     - SS
     - 148
     - -30.9
     - 298 / 348
     - as at FF
   * - SRAM input
     - both
     - 0
     - \-
     - \-
     - \-

Setup repair in the same stage then sized 8,880 cells, and hold repair faced 906 ends under its 5 ps
margin, about 710 of them scan inputs. The branches most involved were the four transmit queue entries, the
eight transmit FIFO entries, the wheel's scan and pending gates and the transmit context gate. The
gates of queue entries 0 and 1 hung on the tree at 80 ps (FF), those of entries 2 and 3 at 95 ps,
and a chain that stepped from one entry to the next paid that difference on top of the variation::

   u_tx_build.u_queue.g_entry[0].value[19] -> g_entry[3].value[19]/SI
   launch clock 152.4, capture clock 189.4, reconvergence credit 8.1, slack -7.0 ps (FF)

Before the ECO, H0 had no miss and one end under the margin (+3.2 ps).

Causes
------

* The chains were stitched along bands across the whole slice. Flops of different gates lie
  interleaved, so consecutive flops of a chain often sat on different gated branches and shared only the
  first two levels of the tree.
* The tree builder spends skew on setup unless its skew is bounded. With the chains fixed, the unbounded
  tree spread the arrivals at FF from 131 to 179 ps, and the means of the gated branches from 133 to
  174 ps, which left 51 scan misses between flops of one branch, most of them ungated neighbours.
* Hold repair pads ends that already meet its margin. In H0 the ECO found one end under 5 ps and inserted
  1,685 cells to lift the worst slack from 3.2 to 10.6 ps, and the route stage added 1,788 for 118 ends.
* Hold at the route stage is judged on global routes. In H1 the top's route stage put a 78 ps delay
  cell on ``u_tx_merge.g_column[0].u_node.owner_q[2]``, whose hold slack after extraction was +22 ps
  without it, and the ECO then read a setup slack of -34.4 ps on that register.

Fixes
-----

* The stitch groups the flops by the clock gate that they hang behind (through buffers and inverters).
  Each group is ordered along bands, the groups by their centres, and the sequence is cut into equal
  chains as before, so a chain crosses a gated branch only at the end of a group. The slice has 40
  branches (39 gates and the ungated clock), the top has one. The chains stay at 552 to 567 flops in the
  slice, the floorplan check passes, and the scan shift simulation passes on both levels.
* The slice's tree is built with a skew bound of 10 ps. Its arrivals at FF then lie from 151 to 172 ps,
  the means of the gated branches from 153 to 167 ps around 163 ps for the ungated flops, and the
  latency is 331 to 350 ps (CTS-0901). The top's tree is left unbounded, because a bound raised its
  latency and its scan misses (69 against 4).
* Hold repair stops at the 5 ps margin in the clock stage and in the ECO, with the kit's HB delay cells
  (HB1 to HB4, RVT), which the flow frees after the tree.
* The route stage repairs setup only, and hold is repaired once, in the ECO, on extracted wires.

The skew bound and the repair that stops at its margin are options of the router's own. The flow reads
them from ``FLOW_TREE_OPTIONS`` and ``FLOW_HOLD_OPTIONS``, which the make include of the tools must set
(see ``tools/README.rst``). Without them the tree is unbounded and repair pads again, while the stitch
and the route stage keep their fixes.

Results
-------

H1 had all fixes but the last. The slice took 240 hold cells (186, 33 and 21 by stage) and the top 696,
but the top's ECO read -34.4 ps of setup, as above. H2 added the last fix. The spine was narrowed from
45.09 to 40.50 um and the top's grid changed while these runs were made, so the top of H2 stands on the
new floorplan, built against the slice views of H2. H0b is the top that the scripts of H0 build from the
same placement, in a scratch folder. With one clock branch at the top, the new stitch gives the old
chains there, so that placement is also the one the scripts of H0 make.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice H0
     - Slice H2
     - Top H0
     - Top H0b
     - Top H2
   * - Hold cells, clock stage
     - 2,136
     - 186
     - 755
     - 747
     - 660
   * - Hold cells, route stage
     - 1,788
     - 18
     - 4,272
     - 3,104
     - 44
   * - Hold cells, ECO
     - 1,685
     - 24
     - 37
     - 99
     - 10
   * - Hold cells in all
     - 5,609
     - 228
     - 5,064
     - 3,950
     - 714
   * - Synthesized cells
     - 37,466
     - 37,466
     - 29,573
     - 29,573
     - 29,573
   * - Placed cells
     - 46,918
     - 42,367
     - 44,342
     - 50,811
     - 39,635
   * - Setup, SS (ps)
     - +22.9
     - +36.2
     - +36.4
     - +16.5
     - +56.8
   * - Setup, FF (ps)
     - +231.9
     - +239.6
     - +230.4
     - +230.7
     - +243.7
   * - Hold, SS (ps)
     - +32.1
     - +15.6
     - +40.0
     - +41.4
     - +16.2
   * - Hold, FF (ps)
     - +10.6
     - +6.0
     - +14.1
     - +12.4
     - +5.1
   * - Router DRC
     - 0
     - 0
     - 0
     - 0
     - 0

Over six slices and the top, hold cells fall from 38,718 to 2,082. The route-stage cells of H2 come from
setup repair, which still mends ends that miss hold outright. The route stage of H0b also added 7,940 buffers
in the last sizing step of its combined setup and hold repair, which is most of its placed cells. The
figures in the func and shift modes of the SDC, with the scan ports left out in func as sign-off does,
equal those above.

Before the ECO, the slice of H2 had 28 ends under the margin (worst -4.3 ps at FF), 22 of them from ports,
and the ECO added 24 cells. The timing checks of sign-off (``--only timing`` on ``build/flow-hold``)
pass on both levels of H2, the top timed with the slice views::

   bfd_slice  PASS  slack        36 of 36 items passed
              figures: period_ns=1 setup_slack_ns=0.04828 hold_slack_ns=0.005214
   bfd_top    PASS  slack        36 of 36 items passed
              figures: period_ns=1 setup_slack_ns=0.046378 hold_slack_ns=0.004771

Both modes give the same worst hold (FF), and clock skew is 38 ps in the slice and 36 ps at the top.

What is left is mostly the input ports. Their budgets have a 0 ps minimum against the register nearest
the mean arrival, so a port register pays the variation on its whole clock path: 148 ends of the record
bus in the slice (-27.7 ps at SS) and about 300 of ``rx_tdata`` and ``rx_tkeep`` at the top (-80.0 ps at
SS with 720 ps of latency). Sign-off holds the registers on port paths near the mean arrival, so these
ends are repaired with delay cells, about two each.

On the final layouts
--------------------

The same flow built the levels of sign-off runs R5 and R6 from the RTL after the receive change (commit
``2988431``). The hold repair's own messages give 342, 39 and 8 hold cells in the slice's clock, route and
ECO stages, and 867, 90 and 9 at the top, so the engine carries 6 x 389 + 966 = 3,300 hold cells against
38,718 before.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized / placed, before (R2, R4)
     - Synthesized / placed, after (R5, R6)
     - Hold cells after
     - Setup / hold in sign-off after (ps)
   * - slice
     - 37,459 / 46,911
     - 37,445 / 42,581
     - 389
     - +5.6 / +6.0
   * - top
     - 29,567 / 44,336
     - 29,358 / 40,163
     - 966
     - +28.0 / +4.2
   * - engine (six slices)
     - 254,321 / 325,802
     - 254,028 / 295,649
     - 3,300
     - \-

The slice's setup margin fell from +36.2 ps (H2) to +5.6 ps with the new RTL. Its worst path is now the
``evs_ready`` input into the event FIFO against its 510 ps budget, where the credit reservation added
logic. In the engine the same path has +283 ps or more (flat run F4), and flat hold is +5.5 ps at worst.

Not checked
-----------

The trial runs H0 to H2 went through no whole sign-off run; the final layouts did (R5, R6), and their
equivalence check passed there. The count of hold cells is taken from the repair's messages, not from
the netlist.
