Top placement with fences (P1)
==============================

The first top placements with six slices were judged at detailed placement. Without fences the worst path
was the bucket hash into ``rx_hash`` (+64 ps), but the record bus reached the slice pins at up to 727 ps
against the 650 ps budget, and the event outputs depended on where the placer put ``evt_queue``.

Fencing only the registers of each unit near its pins went badly (-802 ps): only registers keep their RTL
names, so the logic between them was placed apart, and the inverters of ``evt_data`` landed over the slices
more than 100 um from their registers. The fix was to put the logic cones that feed a fenced register or
output port into the same fence, to fence the whole event queue in a 16.2 um band under the north-west
``evt_`` pins, to split the west region at the ``clk`` pin (receive side below, transmit output stage
above), and to remove the fences before repair, because repair buffers belong to no fence and were pushed
out of the spine boxes by up to 233 um.

============================================ ================= ==============================================
Step                                         WNS / TNS (ps)    Worst path
============================================ ================= ==============================================
no fences                                    +64.3 / 0         ``rx_hash.hs_bucket1[6]``
registers fenced                             -801.7 / -525,397 ``evt_data[11]`` output
cones fenced, fences kept through repair     -646.3 / -28,028  ``evt_queue.read_index[2]`` to ``evt_data[0]``
fences removed before repair                 +42.6 / 0         ``tx_tkeep[30]`` output
west region split at ``clk``                 +73.6 / 0         ``cfg_parse.counter[7][31]``
============================================ ================= ==============================================

On one netlist the fences gained about 4 ps of WNS, but the slack at the slices' ``rec_`` pins went from 89
to 155 ps and the latest record-bus arrival from 686 to about 650 ps. The runs used several RTL versions, as
the RTL changed meanwhile; the comparisons in the last paragraph are on one netlist.
