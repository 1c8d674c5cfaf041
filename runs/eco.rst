The metal-only change of release 1.4
====================================

Release 1.4 raises cause 4 for a received AdminDown that takes a session from Init or Up to Down
(interface specification, Events). The change was made on the base layout of every level, with spare
cells and metal alone, on the slice only. The base layouts come from the flow and RTL of commit
``bec033f``; the change from the patch script of commit ``76e6cd8``.

The patch
---------

``eco/bfd_slice/find_patch.py`` read the base slice's final netlist and DEF. The receive update's
cause registers are driven by a NOR2 (bit 0, record and to_down) and a NAND2 (bit 1, not record or
to_down); the received state's bits at R5 are read through two inverters; and in each event FIFO entry
bit 0's next state ANDs cause bit 0 with the entry's write select for port a. For entries 0 to 6 that
select is one net. In entry 7 it holds only while the gate's hold input is low, so the patch ANDs the
two with one NOR2. The new next states are:

* cause bit 2 = record and to_down and a received AdminDown, in a spare flop;
* cause bit 0 = record and to_down and not AdminDown; cause bit 1 = not record, or to_down and not
  AdminDown;
* each entry's bit 2 = its old next state, or port a's select and cause bit 2 (one AO21 an entry).

That is 19 gates and one flop: 5 NOR2, 3 NAND2, 3 inverters and 8 AO21, with to_down, the received
state and record read from base nets routed on M4 or below. The old NOR2 and NAND2 of the cause
registers stay in place, driving their cut-back nets. A copy of each entry's cone would have taken
about 100 to 125 gates.

.. list-table:: The patch of run R25 (eco/bfd_slice/patch.tcl)
   :header-rows: 1

   * - Gate
     - Spare
     - Cell
     - Place (um)
     - Connections
   * - select_1_inv
     - ``spare_evt_01_inv_1``
     - ``INVx1``
     - 147.5, 122.3
     - ``A=_13775_``, ``Y=eco_select_1``
   * - select_7
     - ``spare_evt_00_nor2``
     - ``NOR2x1``
     - 149.5, 102.3
     - ``A=_22076_``, ``B=_22075_``, ``Y=eco_select_7``
   * - to_down
     - ``spare_rows_06_nor2``
     - ``NOR2x1``
     - 121.2, 71.8
     - ``A=_00072_``, ``B=_13747_``, ``Y=eco_to_down``
   * - admin
     - ``spare_rows_07_nor2``
     - ``NOR2x1``
     - 156.0, 72.1
     - ``A=_13745_``, ``B=_13746_``, ``Y=eco_admin``
   * - admin_n
     - ``spare_evt_00_inv_1``
     - ``INVx1``
     - 147.1, 102.6
     - ``A=eco_admin``, ``Y=eco_admin_n``
   * - remote_admin_n
     - ``spare_evt_00_nand2``
     - ``NAND2x1``
     - 147.2, 101.5
     - ``A=eco_to_down``, ``B=eco_admin``, ``Y=eco_remote_admin_n``
   * - remote_down_n
     - ``spare_evt_00_nand2_1``
     - ``NAND2x1``
     - 152.0, 101.2
     - ``A=eco_to_down``, ``B=eco_admin_n``, ``Y=eco_remote_down_n``
   * - cause2_next
     - ``spare_evt_00_nor2_1``
     - ``NOR2x1``
     - 152.6, 101.8
     - ``A=net4487``, ``B=eco_remote_admin_n``, ``Y=eco_cause2_next``
   * - cause0_next
     - ``spare_rows_04_nor2``
     - ``NOR2x1``
     - 155.9, 104.2
     - ``A=net4487``, ``B=eco_remote_down_n``, ``Y=eco_cause0_next``
   * - cause1_next
     - ``spare_rows_04_nand2``
     - ``NAND2x1``
     - 155.5, 104.2
     - ``A=net897``, ``B=eco_remote_down_n``, ``Y=eco_cause1_next``
   * - cause2
     - ``spare_rows_04_flop``
     - ``SDFHx1``
     - 157.8, 104.5
     - ``D=eco_cause2_next``
   * - cause2_out
     - ``spare_evt_00_inv``
     - ``INVx1``
     - 150.1, 101.8
     - ``A=spare_rows_04_flop_q``, ``Y=eco_cause2``
   * - entry0_cause2
     - ``spare_evt_01_ao21``
     - ``AO21x1``
     - 147.3, 122.0
     - ``A1=_13671_``, ``A2=eco_cause2``, ``B=_13683_``, ``Y=eco_entry0_cause2_next``
   * - entry1_cause2
     - ``spare_evt_01_ao21_1``
     - ``AO21x1``
     - 148.2, 122.0
     - ``A1=eco_select_1``, ``A2=eco_cause2``, ``B=_13789_``, ``Y=eco_entry1_cause2_next``
   * - entry2_cause2
     - ``spare_evt_01_ao21_2``
     - ``AO21x1``
     - 149.0, 122.0
     - ``A1=_14641_``, ``A2=eco_cause2``, ``B=_14648_``, ``Y=eco_entry2_cause2_next``
   * - entry3_cause2
     - ``spare_evt_00_ao21``
     - ``AO21x1``
     - 146.7, 102.1
     - ``A1=_16400_``, ``A2=eco_cause2``, ``B=_16410_``, ``Y=eco_entry3_cause2_next``
   * - entry4_cause2
     - ``spare_evt_00_ao21_1``
     - ``AO21x1``
     - 148.2, 101.8
     - ``A1=_19334_``, ``A2=eco_cause2``, ``B=_19342_``, ``Y=eco_entry4_cause2_next``
   * - entry5_cause2
     - ``spare_evt_00_ao21_2``
     - ``AO21x1``
     - 150.4, 101.2
     - ``A1=_21144_``, ``A2=eco_cause2``, ``B=_21151_``, ``Y=eco_entry5_cause2_next``
   * - entry6_cause2
     - ``spare_evt_00_ao21_4``
     - ``AO21x1``
     - 152.2, 102.1
     - ``A1=net1768``, ``A2=eco_cause2``, ``B=_21972_``, ``Y=eco_entry6_cause2_next``
   * - entry7_cause2
     - ``spare_rows_04_ao21``
     - ``AO21x1``
     - 156.6, 104.2
     - ``A1=eco_select_7``, ``A2=eco_cause2``, ``B=_22081_``, ``Y=eco_entry7_cause2_next``

The registers ``u_rx_update.r6_event_cause[0]`` and ``[1]`` and bit 2 of each FIFO entry
(``u_evt.entry_data[2]``, ``[15]``, ``[28]``, ``[41]``, ``[54]``, ``[67]``, ``[80]``, ``[93]``) take
the new next states. The two cause registers' old next-state nets (``_13750_`` and ``_13751_``) run
on M5 and M6, so they keep their wires and are cut back on M2 and M3 from the D pins that they lose
(4 and 3 shapes); one M4 stub left under 84 nm gets a patch for the layer's minimum area.

Spares used and left
--------------------

The patch used 19 gates and one flop of the 476 spare cells; 456 are left (``make spare-left`` on the
changed slice, tie cells included).

.. list-table:: Spares left in the slice after the change, by region and kind
   :header-rows: 1

   * - Region
     - NAND2
     - NOR2
     - INV
     - AO21
     - AOI21, AOI22, OAI22, XOR2, XNOR2, BUF2, BUF4 (each)
     - hold
     - flop
     - tie
     - Total
   * - rows
     - 8
     - 6
     - 9
     - 8
     - 9
     - 9
     - 8
     - 18
     - 129
   * - channel A
     - 10
     - 10
     - 10
     - 10
     - 5
     - 5
     - 10
     - 10
     - 100
   * - channel B
     - 6
     - 6
     - 6
     - 6
     - 3
     - 3
     - 6
     - 6
     - 60
   * - channel C
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
     - 4
     - 30
   * - event FIFO
     - 2
     - 2
     - 1
     - 3
     - 2
     - 4
     - 2
     - 4
     - 32
   * - pin band
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 7
     - 14
     - 105

Routing
-------

``eco/bfd_slice/apply.tcl`` made the connections on the base's final DEF and took the wires off the 51
nets whose pins changed. In the scratch design 39,245 nets were held as special wires with 102 M4
blockages for the clock's spacing rule. The router routed the 51 patch nets on M2 to M4 with no
violation on them and no antenna violation, and the splice added 328 shapes on M1 (via landings),
1,196 on M2, 1,021 on M3 and 360 on M4. The rule check of the whole spliced die found no violation,
and the comparison found 39,243 held nets written exactly as in the base, the two cut nets changed only
below M5, and every shape on M5 and above as in the base. The step took about 35 s on four threads.

Frozen figures and layers
-------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added, removed, resized, moved
     - Nets rerouted
     - Layers changed
     - Held (``[frozen]`` layers)
     - Run
   * - slice
     - 0, 0, 0, 0
     - 53
     - M1 (via landings), V1, M2, V2, M3, V3, M4
     - V4, M5, V5, M6, with base layers, pins, pin order and outline
     - R25, SIGNOFF PASS
   * - six-slice engine
     - none: the final DEF is the base's, byte for byte
     - 0
     - none (the slice's GDS is the changed one)
     - every layer, with netlist, placement, base layers, pins and outline
     - R26
   * - eight-slice engine
     - none: the final DEF is the base's, byte for byte
     - 0
     - none (the slice's GDS is the changed one)
     - every layer, with netlist, placement, base layers, pins and outline
     - R27

Sign-off's ``frozen`` check stops at the engines with "frozen.start is the final layout itself",
because each engine's final DEF after the change equals its base's, also when the start is a copy at
another path. The check stays open in ``signoff/pending`` under a ``tool:`` row, and ``make
eco-engine-same`` stands in: it passes on equal digests and refuses the small routing case's base
against its moved copy.

Run E1 tried the check again on another machine with sign-off 1.6d. At commit ``eaeb4ce`` the slice, both
engines and the change were built again from a clean checkout with four threads, and each final DEF came
out with the digest in `Final DEF digests`_ (the base slice, the changed slice, and each engine before and
after the change). ``signoff run signoff/bfd_top_eco.toml --only frozen`` and the same for
``bfd_top8_eco`` stopped as before:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself [open: tool: ...]

Clock latency and abstract
--------------------------

``make eco-compare-views`` compared the changed slice's abstract and clock latency with the base's:
the abstract holds the same pins, obstructions and size (only the order of the supply pins differs),
and the clock latency at the registers is unchanged.

.. list-table:: Clock latency at the slice's registers, least and most (ps)
   :header-rows: 1

   * - Corner, edge
     - Base
     - After the change
   * - SS, rise
     - 217.0 to 391.5
     - 217.0 to 391.5
   * - SS, fall
     - 217.5 to 391.8
     - 217.5 to 391.8
   * - FF, rise
     - 119.2 to 208.8
     - 119.2 to 208.8
   * - FF, fall
     - 121.3 to 212.6
     - 121.3 to 212.6

Final DEF digests
-----------------

.. list-table:: sha256 of each level's final DEF
   :header-rows: 1

   * - Level
     - Base, at ``release-1.4-base``
     - At ``release-1.4``
   * - slice, base
     - ``d07eb1da5dd19396522042d8473c986f91b70b141bf463a06509c6357afc2858``
     - the same
   * - six-slice engine
     - ``64beaf6fd72784d82a82a59b8fcfce960320d83ebc7edfb6f97983ad01560b10``
     - the same, and the engine after the change writes it again
   * - eight-slice engine
     - ``d7ce1bd89696846ecc624513e472648b312e28054ed211c2a2e6b8afb56322f4``
     - the same, and the engine after the change writes it again
   * - slice after the change
     - \-
     - ``2ce458eea421b3ab8c15b7271846fcdce3d0d13d89808db52e02dd0fb3c0f997``

The six-slice engine built again with eight threads instead of seven gave the same digest.

Timing
------

The flow timed the changed slice at +3.0 ps of setup at SS (base +17.3 ps) and +5.5 ps of hold, with
the worst paths on the FIFO entries' next state from ``evs_ready``; sign-off run R25 gives +15.8 ps
and +5.0 ps against the base's +25.7 ps and +5.1 ps (R22). No repair was needed, so no spare went to
timing.

What failed on the way
----------------------

* With the FIFO's clusters 9 um beside it, the patch missed setup by 30 ps on the entries' next state;
  with the clusters 1.5 um from it the same patch met (the spare plan was changed before the base was
  signed off).
* With spare cells abutting, the router could not reach the pins of neighbouring used AO21s (three
  end-of-line violations); the base now leaves two sites between spares, the FIFO clusters alternate
  their kinds, and the patch search counts a spare beside a used one 3 um farther.
* A spare's tie net that ran up to M5 or M6 could only be cut back, and a cut left a corner-spacing
  violation; the search now passes over spares whose tie or chain net runs above M4.
* The first patch took entry 7's select without its hold term, and sign-off's ``rtl`` check found
  ``u_evt.entry_data[93]``'s next state different from the patched RTL (run R25a, stopped). The
  search now simulates each entry's cone against the dependence on cause bit 0 and adds the term.
