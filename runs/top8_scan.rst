Scan chain ends at eight slices (S8)
====================================

The engine's scan ports stand on its east edge. At six slices the slice chains ran from those ports to
each slice's ``scan_`` pins, up to about 480 um, and the flat run F4 kept the shift paths of every
instance better than the slice alone (setup 5,939.1 ps flat against 5,829.6 ps alone at ``g_slice[0]``,
shift, SS). At eight slices column 0 lies about 710 um from the east edge, which the review put at about
180 ps more of wire and about 70 ps worse than the slice alone (finding E2).

Fix
---

Beyond six slices ``bfd_top`` puts a register at each end of every slice chain, inside ``g_slice[s]``
(``g_scan_ends.scan_head_q`` and ``scan_tail_q``, commit ``9008654``). The scan swap keeps them plain
flops, the global placement fences them under their column's ``scan_`` pins, and the long wire then runs
between an engine scan port and a top register, a path of the top's own at the 10 ns shift period. In
functional mode both registers load 0, as the gated chain ends did before.

Results
-------

``make TOP_CONFIG=bfd_top8 scan-top`` on the stitched netlist of the signed-off layout (O8-2):

.. code-block:: text

   scan: 304 plain flops at chain ends in bfd_top
   scan: bfd_top, 167 chains, 94869 scan flops, shift period 10.0 ns
   scan: chain 0: 569 flops, inversion 1 (flop count parity 1)
   scan: chain 152: 568 flops, inversion 0 (flop count parity 0)
   scan: chains hold 94869 flops, longest 569, netlist has 94869
   scan: second pattern matched on all 167 chains
   SCAN PASS

The 152 slice chains hold 569 flops (18 of each slice's chains) or 553 (the 19th), with their two end
registers. The top's 15 chains hold 568 or 557. Every chain is within 600.

Flat timing of the same layout in shift mode (run F8), worst per instance, setup and hold flat against the
slice alone, and the launch and capture clock of the worst setup path:

.. code-block:: text

   g_slice[0].u_slice | scan | shift | ss | 9399.8 / 5829.6 | 168.1 / 39.5 | 1000.4 / 889.6, -110.8
   g_slice[7].u_slice | scan | shift | ss | 9411.0 / 5829.6 | 132.9 / 39.5 | 1005.9 / 887.2, -118.7
   g_slice[4].u_slice | scan | shift | ff | 9682.5 / 6037.7 | 52.2 / 13.0 | 569.5 / 515.9, -53.6

Every instance's scan pins are now more than 3.5 ns better on setup than the slice alone, since the
register beside the column launches into them, and at least 39 ps better on hold.

Not checked
-----------

The scan shift simulation drives the chains from the engine's ports with functional inputs tied low. It
does not simulate the capture cycle, and the chain-end registers were not fed a bad input of their own
(the slice's ``scan-fault`` and ``scan-assert-fails`` refusals stand for the test).
