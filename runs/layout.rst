Clock trees, routing and sign-off of both levels (R1 to R4)
===========================================================

These runs took both levels from placement to routed, extracted and streamed databases with
``make slice-final slice-views top-final``, and then through the sign-off command. Each stage takes one to
three minutes on eight threads, so every change below was judged on a whole layout.

R1: first routed slice and its first sign-off
---------------------------------------------

The first routed slice met setup and hold in the flow, with one router violation left, and its first whole
sign-off failed on eight checks. The layout causes were these:

* The SRAM clock pins were hung on the leaf of the nearest register, one buffer later. The nearest register
  could sit behind a clock gate, so an SRAM could be clocked only while a profile entry was written, and the
  SRAM clocks came 180 ps after the registers at SS. A later SRAM clock also makes hold into the SRAM worse,
  not better. The SRAM clock pins now have a buffer each, fed from the ungated tree so that they arrive 27 to
  40 ps before the mean register at FF (finding B1). No SRAM input then misses hold before repair.
* The two stacked template memories abutted, and a pin wire at the edge of the upper one broke M4 spacing
  to the lower one's obstruction. They now stand 2.16 um apart, which is also a whole number of M4 tracks
  (an offset of 1.08 um took their pins off the tracks, and the router refused 521 pins).
* ``V1.S.3`` (82 markers): the rail vias under the M5 straps were three-cut arrays, whose cuts came within
  27 nm corner to corner of the scan flops' own V1 cuts by the rails. The rail vias are now one cut, and
  the M5 straps stand 2.7 um apart instead of 5.4 um.
* The static drop on VSS was 1.0093% against 1.0%. The denser M5 straps brought it to 0.58%.
* ``tick``, ``txs_ready`` and ``evs_ready`` met logic with no port buffer. Both levels now buffer every
  port after global placement.
* One hold miss of 1.05 ps (``scan_in[11]`` to a scan input) after routing. A scripted ECO stage
  (``9_eco``) extracts the routed database, repairs hold and routes the touched nets again.

The other failures were the bench and its mutants, the constant byte qualifiers and unread metadata bits
(now listed with reasons), and the record row.

R2: slice sign-off
------------------

With these changes and the slice bench fixes, a whole run passed every check but ``record``, which needs
a first run with ``--record`` (``build/signoff/bfd_slice``):

======================= ============================
Figure                  Value
======================= ============================
setup slack             +33.4 ps (SS)
hold slack              +11.0 ps
synthesized cells       37,435
placed cells            47,512 (6,022 hold buffers)
cell area               7,577 um2
static drop             0.58% (VSS)
power                   42.4 mW on the workload
DRC, routing, LVS       clean
======================= ============================

Hold repair inserted 6,022 buffers. Before repair at the clock tree stage, 817 scan inputs and 154 other
endpoints missed hold, and no SRAM input did. The scan misses come from chains stitched by location across
clock-gate branches, whose clocks arrive up to 45 ps apart. Stitching by clock-tree leaf would remove most
of them; that is not done. The ECO stage also added 1,693 buffers to lift the worst hold slack from 1.8 to
11.3 ps, more than the 5 ps margin asked for.

R3: top against the slice views
-------------------------------

The first flat run (see ``flat_timing.rst``) showed the slice views carrying no clock insertion, because
they were written before the constraints saw a built tree. With the views fixed the top's tree clocks each
slice pin early by the slice's own insertion (about 335 ps at SS). The top's ports of the slice scan chains
are now gated by ``scan_en``, in the RTL for the slice chains and by the stitch for the top's own chains,
because in functional mode the chains' ends crossed the spine in one cycle (-528 ps flat).

The top's grid joined M6 to M8, which both run east to west, so the via stacks became M7 bars along the
whole overlap (``M7.W.2``) with V6 cuts 34 nm apart (``V6.S.1-2-3``). The mesh now reaches M6 from the M9
straps through M7 and M8 where they cross, with a 0.114 um cut pitch, and the rail vias are one cut as in
the slice. Those rules were seen in the first 58 of 524 windows of a top DRC run that was stopped, together
with ``V1.S.3``, ``M2.A.1``, ``M4.W.5``, ``GCUT.AUX.1`` and ``V1.M2.EN.2`` markers that are not yet
explained.

R4: top sign-off
----------------

The first whole top run failed its gate-level simulations: the engine bench failed on the synthesized and
the final netlist from every start state. The cause was the bench, which wrote the receive pins from a class
method; Verilator does not then wake a continuous assignment of the netlist, so the registers sampled the
previous beat. The bench now drives the pins from module scope. Gate-level runs also fired a slice
assertion after a short reset pulse at power-up, which the assertions now ignore. Equivalence failed on
the slice scan inputs that the stitch had gated outside the RTL; the gating moved into the RTL.

The second run failed ``electrical``, ``ir``, ``drc`` and ``record``:

* 24 scan inputs met their gate with no buffer, because repair had taken the port buffers out. Port
  buffers are now kept through repair.
* The drop at the slice pins was 6.86% against 2%. Sign-off loads each slice as one node on one of its
  M6 supply straps, so the slice's current enters through the via stacks on that strap; with M9 every
  20 um and three-cut stacks that was about 0.7 ohm. The mesh now has M8 and M9 every 10 um and stacks
  of three by four cuts.
* ``M4.W.3``: 12,959 markers, every one inside one of the 42 SRAMs nested in the slices
  (``make check-drc-nested``). The SRAMs are empty cells in the slice GDS; sign-off reads them with their
  LEF pins at the slice level, where ``drc`` passes, but not inside a hardened block at the top, so the
  supply via pads on the SRAMs' 0.096 um supply bars are judged alone. This stands as a ``tool:`` row in
  ``signoff/pending``.

The third run (commit ``ab2c805``) failed ``drc`` (13,585 ``M4.W.3`` markers, all inside the SRAMs) and
``levels``, because the slice GDS had been written again with a new time stamp after the slice's own run.
Its ``ir`` passed only because, without a judged slice run, the slices' power was left out (15.4 mW in
all). The GDS is now written without time stamps, and the slice's whole run was repeated on it (SIGNOFF
PASS).

The fourth run, on the same layout, passed ``levels`` and counted the slices' power (268.9 mW). It
failed ``drc`` as above and ``ir``: 6.24% (VDD) and 5.50% (VSS). The current file shows each slice's
current entering the grid along one line of nodes at the slice's centre, so the denser mesh lowered the
figure only from 6.86%. Setup slack was +28.8 ps and hold +13.3 ps. The check lines are in
``signoff_bfd_top.txt``.
