First synthesis of the slice (S1)
=================================

The first synthesis of the complete slice RTL gave 37,490 cells and 10,731 registers (area 14,589 um2),
against the plan's estimate of 24,000 cells. The registers are where the cells go:

============================================== =========
Group                                          Registers
============================================== =========
transmit output FIFO with its patch table      2,623
profile table (16 entries of 120 bits)         1,920
record buffer (4 entries)                      768
transmit request queue (4 entries)             672
wheel (scan, pending word, slot state)         797
receive update and expiry pipelines            1,345
============================================== =========

Two decisions followed. First, the slice outline was re-derived at the starting utilization of 52%: 6,006
um2 of cells, 805 um2 more for the scan flops, about 170 um2 of taps and 8,882 um2 of SRAMs need a core of
30,512 um2, which at 1.5:1 gives a die of 216.216 x 146.88 um instead of the plan's 192 x 127 um. The macro
columns stay flush with the west and east edges, so the three channels grow from 19.5 to about 26.9 um.
Second, the scan chain count follows from the flops: ceil(10,733 / 600) = 18, and the RTL declares 19 to
leave room for RTL changes before freeze. The stitched slice has 19 chains of 563 to 565 flops.

The estimated worst slack of synthesis (-245 ps, the UDP checksum adder of the transmit builder and the
32-bit counters of the configuration unit) is by ideal wires and before any repair. It closed at placement
(run P2).

Not checked here: the share of the 37,490 cells that is clock gating and scan overhead, and whether the
profile table could be held in fewer bits.
