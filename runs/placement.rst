Placement of both levels (P2) and a first clock tree trial (T1)
===============================================================

Run P2 placed both levels from the RTL of the commit that added the slice core, at 1.0 GHz, with the
floorplans of the plan as re-derived in runs S1 and S2. Both met the placement target (setup WNS at SS no
worse than -50 ps) with margin.

======= ========== ========= ============= ======================================================
Level   WNS (ps)   TNS (ps)  Utilization   Worst paths
======= ========== ========= ============= ======================================================
slice   +68.3      0         52.5%         ``evs_ready`` into ``u_evt.entry_data`` (+68.3),
                                           ``u_expiry.buffer_word`` (+68.7)
top     +80.8      0         75.7%         ``rx_parse.queue_head`` to ``rx_hash.hs_bucket1`` (+80.8),
                                           ``cfg_parse.command_valid`` to ``hs_bucket1`` (+84.6),
                                           ``tx_tready`` into the output skid buffer (+88.7)
======= ========== ========= ============= ======================================================

Two of the worst paths start at ready inputs that are not registered at the pin (``evs_ready`` in the slice,
``tx_tready`` at the top). They meet, but they use most of the cycle after a 500 ps budget, and they are the
first candidates for a pin register.

A trial clock tree and route of the slice, on an RTL from before the slice core was finished, gave 277 to
310 ps of insertion, 33 ps of skew, +4.9 ps setup and +5 ps hold after the tree, and one router violation.
Hold repair took about 4,000 buffers, mostly on the scan paths from one flop's QN to the next flop's SI,
which stitching by clock-tree leaf would avoid. The SRAM clock branch arrived about 85 ps after its drivers
at FF instead of the planned 40 ps (design review finding B1). The top's clock tree was not run on the
current design. None of these are signed-off figures: routing, extraction and sign-off are the next stage.
