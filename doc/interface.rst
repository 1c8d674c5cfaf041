==================================
Syros-BFD interface specification
==================================

Syros-BFD runs the periodic part of BFD (RFC 5880) for 1,536 sessions in its
six-slice configuration and 2,048 in its eight-slice configuration, carried
over MPLS, SR-MPLS and VXLAN tunnels. The engine (``bfd_top``) contains ``NUM_SLICES``
identical slices (``bfd_slice``, instance ``g_slice[n].u_slice`` for slice n, six or
eight of them as built) of 256 sessions each,
and a spine that parses received frames, sends each BFD control record to its slice
over a broadcast record bus, merges the slices' transmit frames onto one output stream
and queues session events for protection switching. Configuration arrives in band on
the receive stream, and its responses leave on the transmit stream.

This document specifies everything that can be observed at the ports of ``bfd_top``
and ``bfd_slice`` and through their configuration tables. You can write a testbench or
a reference model from it without reading the RTL. Where two requests can meet on one
address or resource, the outcome is given, or the order is stated to be free.

Numbers in this document are decimal unless written as ``0x`` hexadecimal. A field
``[h:l]`` counts bits from 0 at the least significant end. Byte 0 of a frame is the
first byte on the wire, and multi-byte fields inside frames are in network order (most
significant byte first).

Ports
=====

The engine has one clock and one reset. Inputs are sampled on the rising edge of
``clk``, outputs change only after a rising edge, and no output depends combinationally
on an input.

bfd_top
-------

The slice count is the parameter ``NUM_SLICES`` (allowed 6 to 8). It takes the value of
the build's define ``NUM_SLICES``, or 6 when the build defines none, so the RTL is the same
for every count. Two configurations are built, both of the module ``bfd_top``:

=============== ============== ========== ============== ===========
Configuration   ``NUM_SLICES`` Sessions   Slice columns  Scan width M
=============== ============== ========== ============== ===========
``bfd_top``     6              1,536      3              128
``bfd_top8``    8              2,048      4              167
=============== ============== ========== ============== ===========

Six is the count that brings the total cell count nearest the planned 206,000, and eight
gives the 2,048 sessions of the carrier's router (see the implementation plan). Every
rule in this document that depends on the slice count holds for any count from 6 to 8,
and where its outcome at eight differs from six, both are given. The scan width is
M = ``NUM_SLICES`` x 19 + T, where T, the number of the top's own chains, is 14 at six
slices and 15 beyond six.

=============== ===== ====== ======================================================
Port            Dir   Width  Function
=============== ===== ====== ======================================================
``clk``         in    1      core clock, 1.0 GHz
``rst_n``       in    1      synchronous reset, active low
``rx_tdata``    in    256    receive stream data, byte i in ``[8i+7:8i]``
``rx_tkeep``    in    32     receive byte qualifiers
``rx_tlast``    in    1      last beat of a frame
``rx_tvalid``   in    1      receive beat valid
``rx_tready``   out   1      the engine accepts the beat
``tx_tdata``    out   256    transmit stream data
``tx_tkeep``    out   32     transmit byte qualifiers
``tx_tlast``    out   1      last beat of a frame
``tx_tvalid``   out   1      transmit beat valid
``tx_tready``   in    1      the receiver accepts the beat
``evt_data``    out   16     session event (see `Events`_)
``evt_valid``   out   1      event valid
``evt_ready``   in    1      protection switching accepts the event
``tick``        in    1      time-base pulse, one cycle every 2^k microseconds
``scan_en``     in    1      scan shift enable, 0 in functional mode
``scan_in``     in    M      scan chain inputs
``scan_out``    out   M      scan chain outputs
=============== ===== ====== ======================================================

Scan bit k of the top for k < ``NUM_SLICES`` x 19 connects to chain (k mod 19) of slice
(k / 19). The remaining T bits are the top's chains, bits 114 to 127 at six slices and
152 to 166 at eight. Beyond six slices a slice chain passes one register of the top
before the slice and one after it, so between the top's ports it holds two flops more
than in the slice. In functional mode ``scan_en`` must be 0 and ``scan_out`` carries no
information.

A session is named by its slice s and its index i in the slice (0 to 255). Its session
number is n = 256 x s + i, from 0 to 256 x ``NUM_SLICES`` - 1 (0 to 1,535 at six slices
and 0 to 2,047 at eight), so s = n[10:8] and i = n[7:0]. A configuration command reaches
session n with target s and index i, and an event carries n in ``evt_data[15:5]`` (see
`Events`_). A received record goes to the slice that its Your Discriminator names (see
`Bucket hash`_) and to the index that its hash entry holds.

bfd_slice
---------

The slice ports lie on the slice's spine-facing edge, in the order of this table.
The slice has no parameter, so all its instances are identical.

=================== ===== ====== ==================================================
Port                Dir   Width  Function
=================== ===== ====== ==================================================
``txs_data``        out   256    transmit stream data
``txs_keep``        out   32     transmit byte qualifiers
``txs_last``        out   1      last beat of a frame
``txs_user``        out   1      the beat is a configuration response payload
``txs_valid``       out   1      transmit beat valid
``txs_ready``       in    1      the spine accepts the beat
``rec_valid``       in    1      record bus item valid for this slice
``rec_op``          in    2      item operation (see `Record bus`_)
``rec_bucket0``     in    8      hash way 0 bucket
``rec_bucket1``     in    8      hash way 1 bucket
``rec_data``        in    192    record or configuration command
``rec_meta``        in    28     encapsulation and tunnel check value
``crd_return``      out   1      one pulse per freed record credit
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset, active low
``tick``            in    1      time-base pulse from the spine
``evs_data``        out   13     session event, without the slice number
``evs_valid``       out   1      event valid
``evs_ready``       in    1      the spine accepts the event
``scan_en``         in    1      scan shift enable
``scan_in``         in    19     scan chain inputs
``scan_out``        out   19     scan chain outputs
=================== ===== ====== ==================================================

The record bus (``rec_valid`` to ``rec_meta``) is 239 bits wide. Inside ``bfd_top`` one
register stage, the bank, drives ``rec_op`` to ``rec_meta``, ``tick`` and ``rst_n`` of all
slices with the same value on the same edge, while ``rec_valid`` is separate for each slice.

Clock and reset
---------------

``clk`` is the only clock. All flops in the engine are clocked on its rising edge, and
nothing in the engine is asynchronous. In the rest of this document an *edge* is a
rising edge of ``clk``, and a signal is *sampled at edge e* when the flops clocked by
edge e capture it. A transfer on a stream happens at the edge that samples both valid
and ready high.

``rst_n`` is synchronous and active low at both levels. Its staging, its minimum length
and the first cycle in which each port accepts a transfer are given in `Reset`_.

Stream conventions
------------------

The receive stream ``rx_``, the transmit stream ``tx_`` and the slice stream ``txs_``
follow AXI4-Stream:

* ``tdata[8i+7:8i]`` is byte i of the beat, and byte 0 of beat 0 is the first byte of
  the frame.
* All beats of a frame except the last carry 32 bytes. The last beat carries the
  bytes whose ``tkeep`` bits are set, and these bits are contiguous from bit 0.
* Once valid is asserted, the data, keep, last and user signals stay unchanged and
  valid stays high until the transfer happens.
* The readies that the engine drives, ``rx_tready`` at the top and ``txs_ready`` and
  ``evs_ready`` of each slice inside it, depend only on registers. Your testbench
  must accept ready falling in any cycle, including in the middle of a frame.
* Frames are never interleaved on ``tx_`` or ``txs_``.

The receive side uses only the ``tkeep`` of the last beat, as the count of its leading
ones. The ``tkeep`` bits of other beats are ignored. A frame carries no FCS, and frames
of any length are accepted, including frames shorter than 64 bytes.

The event ports ``evt_`` and ``evs_`` use the same valid and ready rules with one word
per transfer.

The record bus has no ready. The spine sends an item to a slice only while it holds a
credit for that slice, and the slice returns credits on ``crd_return`` (see
`Record credits`_). While the sender keeps the rules given there, the slice keeps every
item it receives.

``tick`` is a one-cycle pulse. A pulse that lasts n cycles counts as n ticks.

Formats
=======

Receive frames
--------------

The receive side walks the headers of each frame and sorts it into one of the classes
below. The outer Ethernet header is 14 bytes, or 18 bytes when bytes 12 and 13 hold
0x8100 (one VLAN tag). The EtherType that selects the class follows the tag. Let e be
the length of the outer Ethernet header (14 or 18).

============= ============ ===============================================================
Class         EtherType    Headers after the outer Ethernet header
============= ============ ===============================================================
MPLS          0x8847       1 to 8 label stack entries, the last with S = 1, then IPv4 or
                           IPv6, then UDP with destination port 3784, then BFD
VXLAN         0x0800 or    outer IPv4 or IPv6, UDP with destination port 4789, the 8-byte
              0x86DD       VXLAN header, inner Ethernet (14 bytes, no tag), inner IPv4 or
                           IPv6, UDP with destination port 3784, then BFD
configuration 0x88B5       the configuration command (see `Configuration frames`_), only
                           without a VLAN tag
============= ============ ===============================================================

SR-MPLS frames are MPLS frames. The walk applies these rules:

* The S bit of a label stack entry is bit 0 of its third byte. The header after the
  bottom-of-stack entry is IPv4 when its first nibble is 4 and IPv6 when it is 6.
* An IPv4 header must have IHL 5 and protocol 17. An IPv6 header must have next header
  17. The IP and UDP checksums, the TTL and hop limit, the IPv4 flags and fragment
  offset and the IP length fields are not checked.
* The VXLAN header must have its I flag (bit 3 of its first byte) set. The inner
  EtherType must be 0x0800 or 0x86DD and must agree with the inner IP version.
* The BFD control packet starts 8 bytes after the start of the innermost UDP header.
  Bytes after the 24th byte of the control packet are accepted and ignored.

The deepest frame that the walk accepts is VXLAN over IPv6 with inner IPv6 and an outer
VLAN tag. Its control packet occupies bytes 136 to 159, so all records end in beats 0
to 4. A few control packet offsets follow.

========================================== ================ ===================
Frame                                      Packet bytes     Completing beat
========================================== ================ ===================
MPLS, 1 label, IPv4                        46 to 69         2
MPLS, 8 labels, IPv6, VLAN tag             98 to 121        3
VXLAN, IPv4 outer and inner                92 to 115        3
VXLAN, IPv6 outer and inner, VLAN tag      136 to 159       4
========================================== ================ ===================

The *completing beat* of a frame is the beat that holds the last byte of its control
packet, or byte 47 of a configuration frame. Everything that the receive side decides
about a frame is known at its completing beat, and beats after it are accepted and
discarded.

Each MPLS or VXLAN frame that passes the walk is then checked against RFC 5880, section
6.8.6, in this order. The first failing check decides the frame's outcome.

1. The version is 1, the A bit is 0 (authentication is not supported), the M bit is 0,
   the detect multiplier is not 0, My Discriminator is not 0, and the length field is
   at least 24 and at most the innermost UDP length minus 8. Otherwise the frame is
   dropped.
2. Your Discriminator is not 0. Otherwise a frame with state Down or AdminDown is
   punted to the control plane (see `Punts`_), and a frame with state Init or Up is
   dropped.
3. Bits [2:0] of Your Discriminator name a slice below ``NUM_SLICES``. Otherwise the
   frame is dropped. At six slices the values 6 and 7 fail this check. At eight every
   value names a slice, so no frame fails it and ``drop_slice`` stays 0.

Each frame that ends on ``rx_`` is counted in ``rx_frames`` and in one of the counters
below, which are top registers.

=========================== ======================================================
Counter                     Frames
=========================== ======================================================
``records_forwarded``       the record was sent to its slice
``config_frames``           a valid configuration frame (its command is answered)
``punts``                   punted with Your Discriminator 0
``punt_drops``              a punt refused by the rate limit or for want of room in
                            the local frames
``drop_malformed``          the frame ends before its completing byte, a label stack
                            has no S bit in 8 entries, or a configuration frame has a
                            version other than 1
``drop_unsupported``        any other EtherType, a VLAN tag before 0x88B5 or 0x8100,
                            an IP header or UDP port outside the rules above, a VXLAN
                            header without the I flag, a wrong inner EtherType
``drop_check``              failed check 1
``drop_zero_disc``          Your Discriminator 0 with state Init or Up
``drop_slice``              failed check 3
=========================== ======================================================

Record bus
----------

The spine sends two kinds of items to a slice: records (``rec_op`` = 0) and
configuration commands (``rec_op`` = 1 write, 2 read). ``rec_op`` = 3 is never sent, and
a slice that receives it drops the item and returns its credit.

Record
~~~~~~

A record carries the 24-byte control packet in ``rec_data``, packet byte 0 in
``rec_data[191:184]`` and byte 23 in ``rec_data[7:0]``. The two interval fields are
converted to ticks by the top. The Desired Min TX Interval and the Required Min RX
Interval fields each hold ceil(us / 2^k), saturated at 2^23 - 1, in their low 24 bits,
with the upper 8 bits zero, where k is the top register ``tick_shift``. The Required Min
Echo RX Interval is passed unchanged.

================ ========= =================================================
Bits             Width     Field
================ ========= =================================================
[191:189]        3         version (always 1)
[188:184]        5         diagnostic
[183:182]        2         state
[181]            1         P (poll)
[180]            1         F (final)
[179]            1         C
[178]            1         A (always 0)
[177]            1         D
[176]            1         M (always 0)
[175:168]        8         detect multiplier
[167:160]        8         length
[159:128]        32        My Discriminator
[127:96]         32        Your Discriminator
[95:64]          32        Desired Min TX Interval, ticks
[63:32]          32        Required Min RX Interval, ticks
[31:0]           32        Required Min Echo RX Interval, microseconds
================ ========= =================================================

``rec_meta`` describes the encapsulation.

========= ======= =================================================================
Bits      Width   Field
========= ======= =================================================================
[27:26]   2       encapsulation: 0 MPLS, 1 VXLAN
[25]      1       1 when the innermost IP header is IPv6
[24]      1       0
[23:0]    24      check value, the bottom-of-stack label (zero-extended) for MPLS
                  or the VNI for VXLAN
========= ======= =================================================================

Configuration item
~~~~~~~~~~~~~~~~~~

A configuration item carries one slice command. ``rec_meta`` is 0.

============= ======= ======================================
Bits          Width   Field
============= ======= ======================================
[191:188]     4       table
[187:176]     12      index
[175:160]     16      tag
[159:128]     32      aux
[127:0]       128     data
============= ======= ======================================

Bucket hash
~~~~~~~~~~~

``rec_bucket0`` and ``rec_bucket1`` are computed by the top from a 32-bit key, which is
Your Discriminator for a record and aux for a configuration item. Each is a CRC-8 over
the four key bytes, most significant byte first, with initial value 0, no reflection and
no final XOR. ``rec_bucket0`` uses the polynomial 0x07 (x^8 + x^2 + x + 1) and
``rec_bucket1`` the polynomial 0x1D (x^8 + x^4 + x^3 + x^2 + 1). The slice of a record is
Your Discriminator bits [2:0], whatever the slice count, so the control plane places a
session in slice s by choosing a local discriminator whose bits [2:0] equal s. A
configuration item goes to its command's target, and its aux is hashed in the same way.

============== ======= =============== ===============
Key            Slice   ``rec_bucket0`` ``rec_bucket1``
============== ======= =============== ===============
0x00000001     1       0x07            0x1D
0x00000008     0       0x38            0xE8
0x12345678     0       0x1C            0x76
0x80000003     3       0x38            0x12
0x00000006     6       0x12            0x4E
0x12345676     6       0x36            0xD0
0x12345677     7       0x31            0xCD
0xDEADBEEF     7       0xCA            0xEA
0xFFFFFFFF     7       0xDE            0x2D
============== ======= =============== ===============

At six slices a record whose key falls in slice 6 or 7 is dropped by check 3 of `Receive
frames`_.

Configuration frames
--------------------

A configuration frame has EtherType 0x88B5 at bytes 12 and 13, no VLAN tag, the version
1 in byte 14, and at least 48 bytes. Byte 15 and the Ethernet addresses are ignored.
The frame carries one command in bytes 16 to 47, and bytes after 47 are ignored.

========= ======= ==================================================================
Bytes     Width   Field
========= ======= ==================================================================
16        8       target: slice number 0 to ``NUM_SLICES`` - 1, or 0xFF for the top
17        8       op: 1 write, 2 read
18        8       table
19        8       reserved
20 to 21  16      index
22 to 23  16      tag, returned in the response
24 to 27  32      aux
28 to 43  128     data (byte 28 holds data bits [127:120])
44 to 47  32      reserved
========= ======= ==================================================================

The top answers a command itself, with status 5 and source 0xFF, when the target is
neither a present slice nor 0xFF, the op is not 1 or 2, the table is above 15, or the
index is above 4095. A present slice is one below ``NUM_SLICES``, so the targets 6 and 7
are answered in this way at six slices and reach their slices at eight. The top sends all
other slice commands to their slices as a configuration item with the op, table, index,
tag, aux and data of the command, and with the bucket hash of aux. Commands to 0xFF
address the top registers. Each command produces one response.

The top holds up to 4 commands in its command queue. A command is outstanding from the
first beat of its frame on ``rx_`` until the last beat of its response on ``tx_``. The
control plane must keep at most 4 commands outstanding, which it can count from the frames
that it sends and the responses that it receives. Within this rule no configuration frame
waits for an earlier command, whatever output is held (see `Backpressure`_). A frame that
the top counts in ``drop_malformed`` is no command. It takes no place in the queue and
gets no response. Responses carry the command's tag and can leave in another order than
their commands.

Response status
~~~~~~~~~~~~~~~

======== ============ ============================================================
Status   Name         Meaning
======== ============ ============================================================
0        OK_WAY0      done, for hash commands in way 0
1        OK_WAY1      done in way 1 (hash commands only)
2        FULL         both buckets occupied (insert), or not found (delete)
3        DUPLICATE    the discriminator is already present (insert)
4        INVALID      a value outside its legal range, nothing changed
5        ERROR        unknown table or target, index out of range, a write to a
                      read-only table or a read of a write-only one, or a tunnel
                      word that no template can answer. Nothing changed
======== ============ ============================================================

A response with status 2, 4 or 5 carries zero data.

Slice tables
~~~~~~~~~~~~

======= ================= ======== ============ ===============================================
Table   Name              Index    Ops          Effect
======= ================= ======== ============ ===============================================
0       ``STATE``         session  write, read  the session's state word
1       ``TUNNEL``        session  write, read  the session's tunnel word
2       ``TEMPLATE_LO``   ignored  write, read  the 16-byte staging register
3       ``TEMPLATE``      row      write, read  one 32-byte template row
4       ``HASH_INSERT``   ignored  write        insert a hash entry
5       ``HASH_DELETE``   ignored  write        delete a hash entry
6       ``HASH_ENTRY``    entry    write, read  one hash entry, written directly
7       ``PROFILE``       0 to 15  write, read  one entry of the profile table
8       ``REGISTER``      register write, read  slice registers and counters
9       ``WHEEL``         slot     read         half of a wheel slot's due mask
======= ================= ======== ============ ===============================================

Tables 10 to 15 give status 5. An index outside the table's range gives status 5. A
write response returns the command's data as written, and a read response returns the
value read, both in the response's data field, except where the table says otherwise.
A HASH_ENTRY write returns the entry stored, in data[63:0], with the bits above zero.

**STATE.** A write takes its mode from aux[1:0]:

======== =================== ==============================================================
aux[1:0] Mode                Effect
======== =================== ==============================================================
0        full                the data replaces the state word, with ``next_tx`` and
                             ``deadline`` taken as offsets from now
1        profile change      only the profile is taken from the data (see `Profiles`_)
2        remote              ``remote_disc`` is taken from the data, and ``deadline``
                             becomes now + the data's ``deadline`` field
3        none                status 4
======== =================== ==============================================================

Because the control plane cannot read now, a write gives times as offsets. A full write
stores ``next_tx`` = now + the written ``next_tx`` and ``deadline`` = now + the written
``deadline``, modulo 2^24, with now as sampled at the write's R7. An offset of 2^23 or
more reads as a time already come. A full write with both fields 0 therefore transmits
at its first wake after the write and then every interval. In a remote write the
``deadline`` field is a detection time in ticks, and ``remote_disc`` is kept for that
time, or longer when packets from the remote refresh the deadline (see `Session
set-up`_). A STATE write that
leaves ``enable`` at 1 arms the session in the next wheel slot (see `Timer wheel`_) and
sets ``armed_slot`` to that slot, so the value of ``armed_slot`` in a full write is
replaced. A STATE read returns the word, with ``next_tx`` and ``deadline`` as tick times.

The state word has 128 bits. The engine does not change the reserved bit.

=========== ======= ======================= ==================================================
Bits        Width   Field                   Meaning
=========== ======= ======================= ==================================================
[0]         1       ``enable``              the session is active (when 0, it is never woken
                                            and its records are ignored)
[2:1]       2       ``state``               local session state
[7:3]       5       ``diag``                local diagnostic
[8]         1       ``poll``                a Poll Sequence is in progress
[9]         1       ``final``               send F on the next transmit
[41:10]     32      ``remote_disc``         bfd.RemoteDiscr
[64:42]     23      ``remote_min_rx``       remote Required Min RX Interval, ticks
[88:65]     24      ``deadline``            detect deadline, tick time, used in Init and Up,
                                            and in Down while ``remote_disc`` is not 0
[112:89]    24      ``next_tx``             next transmit time, tick time
[118:113]   6       ``armed_slot``          wheel slot that holds the session's live bit
[122:119]   4       ``profile``             profile in use
[126:123]   4       ``prev_profile``        profile before the last change, used while
                                            ``poll`` is 1
[127]       1       reserved                stored as written
=========== ======= ======================= ==================================================

The fields add up to 1 + 2 + 5 + 1 + 1 + 32 + 23 + 24 + 24 + 6 + 4 + 4 + 1 = 128 bits.
States are 0 AdminDown, 1 Down, 2 Init and 3 Up, as in RFC 5880, section 4.1. You create
a session with a full write of ``enable`` = 1, ``state`` = Down, ``remote_disc`` = 0,
``remote_min_rx`` = 1 (the initial bfd.RemoteMinRxInterval of RFC 5880, section 6.8.1)
and the other fields 0.

**TUNNEL.** The tunnel word holds the per-session fields of the transmit frame. Its
layout depends on ``kind``. The word has 128 bits, and the reserved bits are stored and
returned.

=========== ======= =================== ==========================================================
Bits        Width   Field               Meaning
=========== ======= =================== ==========================================================
[127:96]    32      ``local_disc``      bfd.LocalDiscr, sent as My Discriminator
[95:91]     5       ``template``        header template 0 to 31
[90:89]     2       ``kind``            0 MPLS over IPv4, 1 MPLS over IPv6, 2 VXLAN over
                                        outer IPv4, 3 VXLAN over outer IPv6
[88]        1       ``vlan``            the template's outer Ethernet header has a VLAN tag
=========== ======= =================== ==========================================================

For MPLS (``kind`` 0 and 1):

=========== ======= =================== ==========================================================
Bits        Width   Field               Meaning
=========== ======= =================== ==========================================================
[87:85]     3       ``depth``           label stack depth of the template minus 1 (1 to 8
                                        entries)
[84:82]     3       ``label_count``     number of outermost labels overwritten, 0 to 4
[81:62]     20      ``label0``          outermost label
[61:42]     20      ``label1``          second label
[41:22]     20      ``label2``          third label
[21:2]      20      ``label3``          fourth label
[1:0]       2       reserved
=========== ======= =================== ==========================================================

For VXLAN (``kind`` 2 and 3):

=========== ======= =================== ==========================================================
Bits        Width   Field               Meaning
=========== ======= =================== ==========================================================
[87]        1       ``inner_ipv6``      the inner IP header is IPv6
[86:63]     24      ``vni``             VNI
[62:31]     32      ``outer_dst``       outer IPv4 destination, used with ``kind`` 2 only
[30:15]     16      ``outer_sport``     outer UDP source port
[14:0]      15      reserved
=========== ======= =================== ==========================================================

Both layouts have 40 common bits and 88 bits for the encapsulation, 128 in all. A
TUNNEL write whose ``label_count`` is above 4 or above ``depth`` + 1 gives status 5.
The template length follows from the tunnel word (see `Transmit frames`_), so any
other tunnel word fits a template of at most 128 bytes.

**TEMPLATE_LO and TEMPLATE.** A template holds the first L bytes of a frame, from the
outer Ethernet header up to and including the innermost IP header (L at most 128). It
is stored as four 32-byte rows. Row r (0 to 127) holds bytes 32 x r[1:0] to
32 x r[1:0] + 31 of template r[6:2]. A TEMPLATE_LO write loads the 16 data bytes (command
bytes 28 to 43, in order) into the staging register, and a TEMPLATE write to row r
stores the staging register as row bytes 0 to 15 and the command's 16 data bytes as row bytes
16 to 31. Reset does not clear the staging register. A TEMPLATE read returns row bytes 0
to 15 when aux[0] is 0 and bytes 16 to 31 when aux[0] is 1, in data bytes 28 to 43 of
the command layout (the first row byte in data bits [127:120]). A TEMPLATE_LO read
returns the staging register in the same order. Template bytes beyond L are not sent.

**HASH_INSERT, HASH_DELETE and HASH_ENTRY.** Each slice has two hash ways of 256
entries, way 0 indexed by ``rec_bucket0`` and way 1 by ``rec_bucket1``. An entry has 64
bits, and an entry whose discriminator is 0 is empty.

=========== ======= =================== =====================================================
Bits        Width   Field               Meaning
=========== ======= =================== =====================================================
[63:32]     32      discriminator       local discriminator, 0 for an empty entry
[31:24]     8       session             session index in the slice
[23:0]      24      check               expected label or VNI
=========== ======= =================== =====================================================

The entry has 32 + 8 + 24 = 64 bits. A HASH_INSERT write takes the discriminator from
aux, the session from data[31:24] and the check value from data[23:0]. It reads way 0 at ``rec_bucket0`` and way 1 at
``rec_bucket1``, and its outcome is the first that applies:

1. When aux is 0, the status is 4.
2. When either entry holds aux, the status is 3, nothing is written, and the data
   returns that entry (the one in way 0 when both hold it).
3. When the way 0 entry is empty, the entry is written there with status 0.
4. When the way 1 entry is empty, the entry is written there with status 1.
5. When both are occupied, the status is 2 and nothing is written.

The response data of an insert that writes is the 64-bit entry written, in data[63:0].

A HASH_DELETE write with aux = 0 gives status 4. Otherwise it clears (writes all zeros
to) the entry that holds aux, way 0 first, and returns status 0 or 1 for the way with
the old entry in data[63:0], or status 2 when neither way holds aux.

HASH_ENTRY addresses one entry directly, with the way in index[8] and the bucket in
index[7:0], and index[11:9] must be 0. A write stores data[63:0] without any check, and
a read returns the entry in data[63:0].

**PROFILE.** The profile table holds the local parameters of a session, 16 entries
shared by the slice's sessions.

=========== ======= =========================== ==========================================
Bits        Width   Field                       Meaning
=========== ======= =========================== ==========================================
[127:96]    32      ``tx_us``                   Desired Min TX Interval sent, microseconds
[95:64]     32      ``rx_us``                   Required Min RX Interval sent, microseconds
[63:40]     24      ``tx_ticks``                desired min TX, ticks, 1 to 2^23 - 1
[39:16]     24      ``rx_ticks``                required min RX, ticks, 0 to 2^23 - 1
[15:8]      8       ``detect_mult``             Detect Mult sent, 1 to 255
[7:0]       8       reserved                    read as 0
=========== ======= =========================== ==========================================

The entry has 32 + 32 + 24 + 24 + 8 + 8 = 128 bits, of which the slice stores 118. A
PROFILE write with a value outside these ranges gives status 4 and changes nothing.
The control plane must keep each ticks field consistent with its microsecond field and
with ``tick_shift``. Reset does not change the profile table.

**REGISTER.** The slice registers. Each counter has 32 bits, wraps, resets to 0 and is
cleared by a write whatever the data. A register takes data[31:0] and ignores the bits
above, and a read returns the value in data[31:0].

====== ======================== ====== ======================================================
Index  Name                     Reset  Meaning
====== ======================== ====== ======================================================
0      ``down_tx_ticks``        125000 transmit interval in ticks while not Up, 1 to
                                       2^23 - 1 (status 4 otherwise). The control
                                       plane must keep it at one second or more
1      ``wheel_error``          0      1 once the wheel backlog has reached 32. A write
                                       clears it
2      ``rx_records``           0      records that hit in the lookup
3      ``lookup_misses``        0      records that missed in the lookup, and items
                                       dropped at a full record buffer (see `Record
                                       credits`_)
4      ``rx_ignored``           0      records of a session with ``enable`` 0 or in
                                       AdminDown, and records that hit an enabled
                                       session, hold no event reservation and would
                                       change its ``state``
5      ``tx_frames``            0      control frames sent on ``txs_``
6      ``events``               0      events queued
7      ``room_rearms``          0      expiries re-armed one slot later for lack of event
                                       or transmit room
8      ``backlog_errors``       0      ticks that found the backlog at 32 or more
9      ``detect_expiries``      0      sessions taken Down by detect expiry
10     ``wheel_backlog``        0      read only: slots counted but not yet loaded
====== ======================== ====== ======================================================

Indexes above 10 give status 5, and so does a write to index 10.

**WHEEL.** A read of slot index (0 to 63) returns bits [127:0] of its due mask when
aux[0] is 0 and bits [255:128] when aux[0] is 1, with session s in bit s. Writes give
status 5.

Top registers
~~~~~~~~~~~~~

Commands with target 0xFF must use table 8. Any other table gives status 5.

====== ======================== ====== ======================================================
Index  Name                     Reset  Meaning
====== ======================== ====== ======================================================
0      ``tick_shift``           3      k, the tick is 2^k microseconds, 0 to 6
1      ``cp_mac``               0      destination address of local frames, data[47:0]
2      ``engine_mac``           0      source address of local frames, data[47:0]
3      ``punt_interval``        1024   cycles per punt token, 1 to 65535
4      ``num_slices``           fixed  read only, the value of ``NUM_SLICES`` (6 or 8)
16     ``rx_frames``            0      frames received on ``rx_``
17     ``records_forwarded``    0      see `Receive frames`_
18     ``config_frames``        0
19     ``drop_malformed``       0
20     ``drop_unsupported``     0
21     ``drop_check``           0
22     ``drop_zero_disc``       0
23     ``punts``                0
24     ``punt_drops``           0
25     ``drop_slice``           0
26     ``tx_frames``            0      frames sent on ``tx_``, local frames included
27     ``evt_events``           0      events sent on ``evt_``
32+s   ``credits``              0      read only, record credits held for slice s (0 to 4),
                                       for s from 0 to ``NUM_SLICES`` - 1
====== ======================== ====== ======================================================

The ``credits`` registers are the only top registers kept for each slice. They occupy
indexes 32 to 37 at six slices and 32 to 39 at eight. The counters count the frames and
events of all slices together. Counters follow the slice's rules. A write outside a
register's range gives status 4. Other indexes, including 38 and 39 at six slices, give
status 5, and so does a write to a read-only register. A register takes data[31:0]
(data[47:0] for ``cp_mac`` and ``engine_mac``), and ignores the bits above. A read of
``rx_frames`` may or may not count the frame that carries it, and a read of
``config_frames`` counts it.

Local frames
------------

Frames that the engine sends to the control plane are local frames of exactly two beats
(64 bytes) with ``tkeep`` all ones. Beat 1 is the payload.

========= ====================================================================
Bytes     Beat 0
========= ====================================================================
0 to 5    destination, ``cp_mac``
6 to 11   source, ``engine_mac``
12 to 13  EtherType 0x88B5
14        version 1
15        kind: 1 configuration response, 2 punt
16        source: the slice number, or 0xFF for the top
17 to 31  zero
========= ====================================================================

Configuration responses
~~~~~~~~~~~~~~~~~~~~~~~

========= ====================================================================
Bytes     Payload of a response
========= ====================================================================
0 to 1    tag of the command
2         table of the command
3         status
4 to 5    index of the command
6 to 7    zero
8 to 11   aux of the command
12 to 27  data (byte 12 holds data bits [127:120])
28 to 31  zero
========= ====================================================================

A slice sends only the payload, as a one-beat frame on ``txs_`` with ``txs_user`` = 1,
``txs_last`` = 1 and ``txs_keep`` all ones. The top's output stage inserts beat 0 with
kind 1 and the slice number as source.

Punts
~~~~~

========= ====================================================================
Bytes     Payload of a punt
========= ====================================================================
0 to 23   the control packet as received (intervals in microseconds)
24 to 27  ``rec_meta`` in bits [27:0], upper bits zero
28 to 31  zero
========= ====================================================================

Punts have source 0xFF. A token bucket limits them. It holds at most 4 tokens and is
full after reset, it gains one token every ``punt_interval`` cycles, counted from reset
whatever the bucket holds, and a token that finds the bucket full is lost. A punt that
finds no token is dropped and counted in ``punt_drops``, as is a punt that finds no room
in the local frames (see `Backpressure`_).

Events
------

An event is raised for each change of a session's state. A slice sends
``evs_data[12:0]`` = {session[7:0], new_state[1:0], cause[2:0]}, and the top sends
``evt_data[15:0]`` = {slice[2:0], session[7:0], new_state[1:0], cause[2:0]}.

====== ==================================================================================
Cause  Change
====== ==================================================================================
0      a received packet moved the session up (Down to Init, Down to Up, Init to Up)
1      the detect time expired (Init or Up to Down)
2      a full STATE write changed the state
3      the remote signalled Down (Up to Down)
4      the remote signalled AdminDown (Init or Up to Down)
====== ==================================================================================

Causes 5 to 7 are not used. Cause 4 came with release 1.4, as a metal-only change of the
slice. A remote in AdminDown was shut down by its operator and its path has not failed, so
protection switching must be able to tell it from a remote that lost the session (RFC 5882,
Generic Application of Bidirectional Forwarding Detection, on a received AdminDown). Both
changes set ``diag`` to 3 (see `Receive update`_). Note that the base layout of the tag
``release-1.4-base`` still raises cause 3 for a received AdminDown as well.

Behaviour
=========

A slice processes the items it receives in a pipeline of seven register stages, named
after the edges that load them. R1 captures the item at the slice pins. R2 reads both
hash ways, and R3 registers the lookup result, after which the item enters the one-entry
record buffer. R4 reads the session's state word, R5 registers it with the agreed
interval, R6 registers the detect-time product and the next state, and R7 writes the
state word back. The timer wheel wakes sessions for transmit and detect
expiry, and these expiries share the single port of the state memory with the receives.

Session set-up
--------------

Tunnel words, templates and profiles are not cleared by reset, so you write them before
you enable a session that uses them. A session in slice s is set up with these
commands, in this order:

1. A PROFILE write, unless a suitable profile exists.
2. TEMPLATE_LO and TEMPLATE writes for the rows of its template, unless the template
   exists.
3. A TUNNEL write with its local discriminator, whose bits [2:0] equal s.
4. A HASH_INSERT write of the local discriminator, the session and the check value.
5. A full STATE write that enables the session in Down, as described under STATE.

The session then transmits Down packets every ``down_tx_ticks`` with Your Discriminator
0, from its first wake after the write on. When the remote's packets arrive with Your
Discriminator 0, they are punted, and the control plane writes the remote discriminator
with a STATE write in remote mode. Its ``deadline`` field holds the detection time taken
from the punted packet, its Detect Mult times the larger of its Desired Min TX Interval
and our ``rx_us``, in ticks. The session's packets then carry the remote
discriminator, the remote can look the session up, and the first packet from the remote
that names this session also sets ``remote_disc`` and the deadline here. From then on the
state machine below brings the session Up without the control plane. Once a detection
time passes without a packet from the remote, ``remote_disc`` returns to 0 in Down, Init
and Up (see `Expiry`_), and the session's packets carry Your Discriminator 0 again. In
Down, a remote write whose ``deadline`` field is 0 is undone at the session's next wake.
A session is removed with a HASH_DELETE write and a full STATE write with ``enable`` = 0.

Lookup
------

At R2 the slice reads way 0 at ``rec_bucket0`` and way 1 at ``rec_bucket1``. A way hits
when its entry's discriminator equals Your Discriminator, is not 0, and its check value
equals ``rec_meta[23:0]``. When both ways hit, way 0 is used. A record that hits is
counted in ``rx_records`` and enters the buffer with the entry's session. A record that
misses is dropped at R3, counted in ``lookup_misses``, and its credit is returned.

The encapsulation in ``rec_meta[27:26]`` is not compared. A VXLAN frame whose VNI
equals the bottom label of an MPLS session, and whose Your Discriminator names that
session, is therefore accepted as that session's packet.

Configuration items enter the buffer in bus order, whatever their table. The hash items
(tables 4 to 6) do their hash read at their R2 and their hash write at their R3,
so hash reads and writes follow the order of the bus.

Receive update
--------------

A record of session s is applied to s's state word w. The values of ``now`` and the
wheel are those sampled at R7. When ``enable`` is 0 or ``state`` is AdminDown, nothing is
written, no event is raised, no transmit follows and the record is counted in
``rx_ignored``. Otherwise the update follows RFC 5880, section 6.8.6:

1. ``remote_disc`` takes My Discriminator, and ``remote_min_rx`` takes bits [22:0] of
   the Required Min RX Interval in ticks.
2. If F is 1, ``poll`` becomes 0. If P is 1, ``final`` becomes 1.
3. ``state`` and ``diag`` change as the table below shows, which follows the state
   machine of RFC 5880, section 6.2. A change to Down also clears ``poll``.
4. ``deadline`` becomes now + product (see `Detect time`_), modulo 2^24.
5. If the state changed or P is 1, ``next_tx`` becomes now, so the session transmits at
   its next wake.
6. If the new wake slot lies nearer than ``armed_slot``, the session is re-armed there
   (see `Timer wheel`_).

The D bit and the Required Min Echo RX Interval are ignored, because demand mode and the
echo function are not supported.

A record that holds no event reservation (see `Record credits`_) and would change
``state`` is applied without the change. Steps 1, 2, 4 and 6 apply, ``state``, ``diag`` and
``poll`` keep their values apart from step 2, ``next_tx`` becomes now only when P is 1, no
event is raised, and the record is counted in ``rx_ignored``. The packet therefore still
counts for the session's deadline. When the change would take the session to Down, the
slice also notes the received state, as the next section describes.

============== ================ =========== ======== =======
Local state    Received state   New state   diag     Event
============== ================ =========== ======== =======
Down           AdminDown        Down        kept     none
Down           Down             Init        kept     cause 0
Down           Init             Up          kept     cause 0
Down           Up               Down        kept     none
Init           AdminDown        Down        3        cause 4
Init           Down             Init        kept     none
Init           Init or Up       Up          kept     cause 0
Up             AdminDown        Down        3        cause 4
Up             Down             Down        3        cause 3
Up             Init or Up       Up          kept     none
============== ================ =========== ======== =======

Remote notes
~~~~~~~~~~~~

The slice keeps a note for each session, which is empty, Down or AdminDown. A record without
a reservation that would take an Init or Up session to Down sets the note to its received
state, unless the note is already set, and re-arms the session with offset 1. While a
session in Init or Up holds a note, its records are applied as if their received state were
the noted one. The first of them that holds a reservation therefore takes the session Down
with ``diag`` 3 and cause 3 (Down) or 4 (AdminDown), as the table above shows, and clears
the note. Without one, the record is applied without the change and the note stays. An
expiry also acts on the note (see `Expiry`_), so a remote that sends AdminDown while no
event entry is free and then falls silent is reported with cause 4 once an entry is free,
and not by a detect. A note is cleared when its session goes Down in any way and by a full
STATE write, and reset clears every note.

Detect time
~~~~~~~~~~~

The agreed interval is max(local required min RX, the record's Desired Min TX Interval),
both in ticks. The local required min RX is ``rx_ticks`` of ``profile``, or, while
``poll`` is 1 after step 2, the larger of the ``rx_ticks`` of ``profile`` and
``prev_profile``. The product is the record's detect multiplier times the agreed
interval, saturated at 2^23 - 1 ticks.

Profiles
~~~~~~~~

A profile change (a STATE write with aux[1:0] = 1 and a new profile n) works as RFC 5880,
section 6.8.3 asks:

* When n equals ``profile``, the word changes only by its re-arm.
* When the session is Up and ``poll`` is 0, ``prev_profile`` takes the old ``profile``,
  ``profile`` becomes n, ``poll`` becomes 1 and ``next_tx`` becomes now, so a packet
  with P set leaves at the next wake.
* When the session is Up and ``poll`` is already 1, ``profile`` becomes n and
  ``prev_profile`` keeps the profile that the remote last acknowledged.
* In any other state, ``profile`` and ``prev_profile`` both become n and ``poll``
  becomes 0.

While ``poll`` is 1, detection uses the larger ``rx_ticks`` of the two profiles and
transmission the smaller ``tx_ticks``, so a live session is never taken Down by reducing
its required min RX. The packet fields that the engine advertises always come from
``profile``. A received F bit ends the poll. The remote's Desired Min TX Interval is not
stored, because each record brings it.

Time base
---------

``tick`` is a pulse every 2^k microseconds, and the top register ``tick_shift`` must hold
the same k. Each slice counts ticks in a 24-bit counter ``now``, which is 0 after reset.
A tick sampled at the top port at edge e increments ``now`` in all slices, and the new
value is sampled from edge e + 4 on. A tick sampled at a slice's ``tick`` pin at
edge e is counted in the value sampled from edge e + 2 on.

Times are compared as signed 24-bit differences, so a time t has come when
(now - t) mod 2^24 is below 2^23. Intervals and products are saturated at 2^23 - 1
ticks before it is added, and that limit is the longest supported detect time. A longer
negotiated detect time is shortened to it.

=========== ========== ==============================
k           Tick       Longest detect time
=========== ========== ==============================
0           1 us       8.39 s
1           2 us       16.8 s
2           4 us       33.6 s
3           8 us       67.1 s (default)
4           16 us      134 s
5           32 us      268 s
6           64 us      537 s
=========== ========== ==============================

Timer wheel
-----------

The wheel has 64 slots, each a 256-bit due mask with one bit per session. It keeps a
24-bit time W of the slot it loaded last, which is 0 after reset, and the backlog
B = now - W counts the slots that have come but are not yet loaded.

When the scan register is empty, B is above 0 and the memory clear after reset is done,
the wheel increments W on the first edge at which these hold and the wheel memory is free,
and moves the due mask of slot W[5:0] into the scan register,
leaving that slot's mask zero. It then wakes the sessions whose bits are set, lowest
session first, at most one every 4 cycles, and each wake clears its bit in the scan
register. Ticks that arrive during a scan only increase B. Each tick after which B is 32
or more sets ``wheel_error`` and counts in ``backlog_errors``, and the wheel keeps
loading slots in order, never skipping one.

A session is re-armed into slot c by setting its bit there, and its state word records
c in ``armed_slot``. A re-arm is in flight from the edge that decides it, R7 of an issue
or E3 of an expiry, until it reaches the wheel. An issue's re-arm enters the wheel's
3-entry re-arm queue on its R7. An expiry's re-arm enters it when its write buffer
writes or is released (see `The state port`_), which can be the edge of a receive's own
re-arm, so at most two re-arms enter per cycle. A re-arm is never lost. Two re-arms to
one slot both set their bits. The wheel loads no slot while it offers a wake, nor from
an expiry's read until that expiry finds its wake stale or its re-arm enters the queue,
so W stays at the woken slot while an expiry is in flight. When slot c is loaded on the edge at
which an issue's re-arm to c enters the queue, the bit is set in the scan register and
woken in that scan.

The wheel memory serves one operation per cycle. The memory clear after reset goes
first. A slot load comes next, but only while the re-arm queue is empty, so a queued
re-arm always goes before the next slot load. The re-arm at the head of the queue is
served next, and a WHEEL read last, also only while the queue is empty. A slot load and
a WHEEL read each take the memory for one cycle. The wheel keeps the mask of one slot in
a pending register, so a re-arm to that slot, or to the slot being scanned, takes no
memory cycle, and any other re-arm takes at most 3 cycles (the write-back of the pending
mask, the read of its own slot, and the merge). After a slot load at edge k the first
wake is offered from edge k + 2, so its read is at k + 3 at the earliest. After a wake is
taken at E1, the next wake is offered from E1 + 1, and its read comes at E1 + 4 at the
earliest.

The slot of a re-arm is c = (W + offset) mod 64 with offset = clamp(D + B, 1, 63), where
D = target - now is the signed wake distance in ticks. W, B and now are taken at the edge
that decides the re-arm, R7 of an issue or E3 of an expiry. The target is whichever of
``next_tx`` and ``deadline`` comes first in Init and Up, and in Down while
``remote_disc`` is not 0. In AdminDown, and in Down while ``remote_disc`` is 0, the
target is ``next_tx``. Because the offset is at least 1, a session is never re-armed into
the slot that is being scanned, and because it is at most 63 a session is woken at least
once in 63 slots.

A STATE write with ``enable`` = 1 re-arms with offset 1. A receive re-arms only when the
new slot is nearer than ``armed_slot``, measured as (x - W) mod 64, and the distance 0
(``armed_slot`` is the slot being scanned) counts as nearest. An expiry always re-arms.

A wake of session s in slot X is live when s's word, as ordered in `Ordering`_, has
``enable`` = 1 and ``armed_slot`` = X. Any other wake is stale and writes nothing.

Expiry
------

A live wake of session s is decided on s's word with the ``now`` and W sampled at its
decision (E3, see `Ordering`_), in this order:

1. Detect, when the session is Init or Up and its ``deadline`` has come or it holds a
   note (see `Remote notes`_). If the expiry holds no event reservation (see `Event
   path`_), it sets ``deadline`` to now when it has come, and ``next_tx`` to now when it
   has come, re-arms with offset 1, counts in ``room_rearms`` and does nothing else, so a
   transmit that is due with it waits too. Otherwise ``state`` becomes Down, ``poll`` and
   ``final`` 0 and ``next_tx`` now, and an event is raised. Without a note, ``diag``
   becomes 1 and ``remote_disc`` 0 (RFC 5880, section 6.8.1), the event has cause 1 and
   ``detect_expiries`` counts. With a note, ``diag`` becomes 3, ``remote_disc`` is kept,
   the event has cause 3 for Down or 4 for AdminDown, the note is cleared and
   ``detect_expiries`` does not count. In Down, when the ``deadline`` has come and
   ``remote_disc`` is not 0, ``remote_disc`` becomes 0 (RFC 5880, section 6.8.1). This
   needs no reservation, raises no event and is not counted in ``detect_expiries``.
2. Transmit, when ``next_tx`` has come on the word after step 1. If ``remote_min_rx``
   and ``final`` are both 0, no frame is sent and ``next_tx`` becomes now + interval
   (RFC 5880, section 6.8.7). A frame with ``final`` = 1 is sent whatever
   ``remote_min_rx``, so a Final goes with F = 1 and P = 0 at the first wake after the
   Poll, unless a detect at that wake has cleared ``final``. If the transmit request
   queue is full, ``next_tx`` is set to now, the re-arm offset is 1 and ``room_rearms``
   counts. Otherwise a frame is requested, ``final`` becomes 0 and ``next_tx`` becomes
   now + interval - jitter.
3. Re-arm as `Timer wheel`_ describes, and write the word.

A detect does not wait for transmit room, so a blocked transmit stream cannot delay it.
A postponed time is brought up to now, so a stall of 2^23 ticks or more never leaves a
time that reads as ahead.

The interval is max(tx, ``remote_min_rx``). While the session is Up, tx is ``tx_ticks``
of ``profile``, or while ``poll`` is 1 the smaller ``tx_ticks`` of ``profile`` and
``prev_profile``. In the other states tx is ``down_tx_ticks``.

The jitter follows RFC 5880, section 6.8.7. With v = interval and L = bits [22:0] of the
slice's LFSR, the jitter is (v >> 2) & L, so every gap v - jitter lies between 0.75 v and
v. When ``detect_mult`` of ``profile`` is 1, the jitter is ceil(v / 8) + ((v >> 4) & L),
and every gap lies between 0.75 v and 0.9 v for every v from 4 to 2^23 - 1. For v of 1 to
3 no whole number of ticks meets both bounds, and this jitter gives gaps of v - 1 ticks
(0, 1 and 2). A gap of 0 (v = 1) sends at the next wake, one tick later. The
LFSR has 24 bits, resets to 0xA5A5A5 and steps once for each frame requested, after its
value is used, as lfsr = {lfsr[22:0], lfsr[23] ^ lfsr[22] ^ lfsr[21] ^ lfsr[16]}.

Transmit frames
---------------

A requested frame is built from the session's tunnel word and template, the profile,
and the state word as it stands after step 1 of its expiry. The frame is the first L
template bytes with the per-session fields below overwritten, then an 8-byte UDP header,
then the 24-byte control packet, L + 32 bytes in all (70 to 160 bytes, 3 to 5 beats).

With e = 14 + 4 x ``vlan``, the template length L is:

* MPLS: e + 4 x (``depth`` + 1) + 20, or + 40 with ``kind`` 1.
* VXLAN: e + 20 (40 with ``kind`` 3) + 8 + 8 + 14 + 20 (40 with ``inner_ipv6``).

The builder overwrites these fields, at byte offsets within the frame:

============================== ============================ =====================================
Header                         Field (offset, bytes)        Value
============================== ============================ =====================================
MPLS label entry i, i below    label, bits [31:12] of the   ``label0`` to ``label3``
``label_count``                entry at e + 4i              (TC, S and TTL from the template)
VXLAN outer IPv4 at e          total length (e + 2, 2)      L - e + 32
VXLAN outer IPv4 at e          destination (e + 16, 4)      ``outer_dst``, ``kind`` 2
VXLAN outer IPv4 at e          checksum (e + 10, 2)         computed
VXLAN outer IPv6 at e          payload length (e + 4, 2)    L - e - 8
VXLAN outer UDP at u           source port (u, 2)           ``outer_sport``
VXLAN outer UDP at u           length (u + 4, 2)            L - u + 32
VXLAN outer UDP at u           checksum (u + 6, 2)          0
VXLAN header at u + 8          VNI (u + 12, 3)              ``vni``
Innermost IPv4 at h            total length (h + 2, 2)      52
Innermost IPv4 at h            checksum (h + 10, 2)         computed
Innermost IPv6 at h            payload length (h + 4, 2)    32
============================== ============================ =====================================

Here u = e + 20 for an outer IPv4 header and e + 40 for IPv6, and h = L - 20 for an
innermost IPv4 header and L - 40 for IPv6. An IPv4 checksum is computed over the 20-byte
header as sent, with its checksum field taken as 0. The other template bytes are sent
unchanged, including the Ethernet addresses, the VLAN tag, the labels below
``label_count``, the IP addresses (except ``outer_dst``), TTL and hop limit, and the
inner Ethernet header.

The appended UDP header has source port 49152 + session, destination port 3784 and
length 32. Its checksum is computed over both IP versions, from the pseudo-header of the
innermost IP header (its addresses, protocol 17 and length 32) and the 32 UDP bytes, and
0xFFFF is sent in place of a computed 0.

The control packet has these fields.

===================== ===============================================================
Field                 Value
===================== ===============================================================
version               1
diagnostic, state     ``diag``, ``state``
P                     ``poll`` and not ``final``
F                     ``final``
C                     1
A, D, M               0
detect multiplier     ``detect_mult`` of ``profile``
length                24
My Discriminator      ``local_disc``
Your Discriminator    ``remote_disc``
Desired Min TX        ``tx_us`` of ``profile`` while Up, otherwise 1,000,000
Required Min RX       ``rx_us`` of ``profile``
Required Min Echo RX  0
===================== ===============================================================

A frame is counted in ``tx_frames`` when its last beat leaves ``txs_``.

Ordering
========

The state port
--------------

The state memory of a slice has one port, which serves one access per edge. Every item
that reaches the slice pins at R1 *issues* at R4 = R1 + 3, and the issue owns two edges
of the port, R4 to read the state word and R7 = R4 + 3 to write it. All items issue this
way, including configuration items that do not touch the state memory. Only an item that
is dropped at R3 (a lookup miss, ``rec_op`` 3, or an item that finds the record buffer full
after a rule break of its sender) does not issue. An issue never waits.
The sender's rules in `Record credits`_ keep the items at least 4 edges apart, give a
configuration item an event entry and a free response path, and the expiries yield to
the issues.

An expiry has three stages. E1 is the edge that reads the state word, E2 = E1 + 1
registers it, and E3 decides and loads the result into a one-entry write buffer. E3 is
E1 + 2, or E1 + 3 when the expiry waits for an issue of its session (see below). The
write buffer completes ``next_tx`` on the edge after E3 and ``armed_slot`` on the edge
after that, so the word is complete at E3 + 2. The buffer then writes the word back, and
issues the expiry's re-arm, on the first edge that no issue owns.

An expiry reads at the first edge E1 at which all of these hold:

* no issue owns E1, and the write buffer does not write at E1,
* no issue comes at E1 + 1 or E1 + 2, so no item reached the pins at E1 - 2 or E1 - 1
  and no item waits in the record buffer,
* the write buffer was not loaded at E1 - 1, unless an issue has taken it (see below),
* no other expiry is at E2, and the previous expiry read was at least 4 edges earlier,
* the write buffer does not hold the expiry's session,
* the timer wheel's re-arm queue holds at most one re-arm.

The second rule places any issue that reads after an expiry at or after that expiry's
E3, and the third lets the write buffer take the result at E3. Issues do not wait for the
re-arm queue. Issues add at most one re-arm every 4 edges, expiries read only while at
most one re-arm waits, and the wheel serves each queued re-arm in at most 3 cycles after
a slot load or WHEEL read of one cycle (see `Timer wheel`_), so the queue never holds
more than its 3 entries.
While records
arrive every 4 cycles, an expiry reads on the R5 edge of each issue and its buffer writes
on the R6 edge of the next issue, so the slice completes one receive and one expiry every
4 cycles.

Operations on one session take effect in the order of their state reads, and each
operation sees the results of the operations on that session that read before it. Three
forwarding rules give this:

* An expiry that reads s while an issue of s is between its R4 and R7 holds its word at
  E2 and takes the issue's R7 word on the R7 edge, so its E3 is R7 + 1. It waits 2
  cycles at most, so a flood of records to one session cannot hold back its expiries.
* An issue of s whose R4 comes while the write buffer holds an expiry word of s, or on
  the edge at which one enters it, *takes* the buffer. Its R5 loads the expiry's word and
  its R7 writes the combined word. The fields that the buffer is still completing are
  taken as they enter it, as the table below shows, and the other fields come from the
  buffer at R5.
* An expiry of s does not read while the write buffer holds s.

=========== ================================== ==================================
R4 - E3     ``next_tx``                        ``armed_slot``
=========== ================================== ==================================
0           as it enters the buffer at R5      as it enters the buffer at R6
1           from the buffer at R5              as it enters the buffer at R5
2 or more   from the buffer at R5              from the buffer at R5
=========== ================================== ==================================

An issue that has taken the buffer writes at R7 even when the item itself changes
nothing (an ignored record, a STATE read or a rejected STATE write), and then writes the
expiry's word. A receive compares its wake slot with the expiry's ``armed_slot``, so the
word keeps the nearer of the two. The buffer itself writes nothing. It is released on
the first edge after it is complete that also follows the issue's R4, which is
max(E3 + 3, R4 + 1), and the expiry's re-arm is issued on that edge. The expiry's
transmit request and event are queued at E3 as usual, ahead of the issue's R7.

Two issues of one session need no forwarding, because the second one's R4 comes at
least one edge after the first one's R7.

Receive against expiry
----------------------

The table gives the outcome for a record of session s with R1 at edge t (R4 = t + 3,
R7 = t + 6), against an expiry of s that reads at E1. In all rows the record is written
back at t + 6. The example assumes that s is Up with its deadline already come and
that the record carries state Up. If the expiry goes first, the session ends Down with
one event of cause 1, and the receive then updates ``remote_disc`` and ``deadline`` of
the Down session. If the receive goes first, the session stays Up with its deadline
refreshed, no event is raised, and the expiry only transmits if ``next_tx`` has come.
The receive then keeps ``armed_slot``, because W stays at the woken slot until the
expiry has decided (see `Timer wheel`_), so the wake's slot is at distance 0 and counts
as nearest. The expiry's wake is therefore still live. Where the issue takes the write buffer, the table gives R4 - E3 for an expiry that did
not wait, and in brackets for one that waited for an earlier issue of s (E1 at the R5 of
that issue).

============ ============ ============== ==========================================================
E1           Edge         Applied first  How the second operation sees the first
============ ============ ============== ==========================================================
R1 - 4       t - 4        expiry         the buffer writes at t + 1 and R4 reads the word. After a
                                         wait it writes at t + 2, or, when t + 2 is the R7 of
                                         another issue, the issue takes the buffer, R4 - E3 = (4)
R1 - 3       t - 3        expiry         the buffer writes at t + 2 and R4 reads the word. After a
                                         wait the issue takes the buffer, R4 - E3 = (3)
R1 - 2       t - 2        expiry         the issue takes the buffer, R4 - E3 = 3 (2)
R1 - 1       t - 1        expiry         the issue takes the buffer, R4 - E3 = 2 (1)
R1           t            expiry         the issue takes the buffer, R4 - E3 = 1 (0)
R2           t + 1        (none)         not possible, an expiry does not read on the two edges
                                         before an issue. It reads at t + 4 or later
R3           t + 2        (none)         not possible, as for R2
R4           t + 3        (none)         not possible, the issue owns the port
R5           t + 4        receive        the expiry holds at E2 and takes the R7 word, E3 = t + 7
R6           t + 5        receive        the expiry's E2 load at R7 takes the R7 word, E3 = t + 7
R7           t + 6        (none)         not possible, the issue owns the port. The expiry reads
                                         at t + 7 or later
R7 + 1       t + 7        receive        the expiry reads the written word
============ ============ ============== ==========================================================

A wake of s that comes while its read is not possible reads later, so the receive is
applied first. The order depends only on the two state reads.

Configuration against receive and expiry
----------------------------------------

STATE items are issues, so the table above holds for them in the place of the record.
A full write replaces the word in either order. An expiry that was applied first keeps
the frame and event it produced, and the bit it re-armed becomes stale, because the
write re-arms the session. An expiry that reads after the write's R4 decides on the
written word. Issues of one slice, records and configuration items alike, take effect
in the order of the record bus.

A PROFILE write or a ``down_tx_ticks`` write takes effect at its R7. Later issues
use the new values, and an expiry that reads after that R7 does too. For an expiry that
reads before it, the order is free.

A frame that is requested after the response of a TUNNEL, TEMPLATE_LO or TEMPLATE write
has left ``txs_`` uses the new contents. For a frame requested earlier the order is free,
and its template rows may come from either side of the write. You should disable a
session (``enable`` = 0) before you rewrite its tunnel word or its template.

A WHEEL read returns the memory word, which may or may not include a re-arm in flight
and does not include the scan register. For that read the order is free.

Top registers against traffic
-----------------------------

The top takes a command to 0xFF, and any command that it answers itself with an error,
at edge c + 2 for its completing beat at edge c. A register write takes effect at c + 2
and a counter clear at c + 3, also when the response must wait for room in the local
frames, so a cleared ``rx_frames`` does not count the command's own frame. A
``tick_shift`` write applies to the records whose completing beat is accepted at least 8
cycles after the completing beat of the write, including records accepted while its
response waits. For records closer to the write the order is free. A change of ``cp_mac``
or ``engine_mac`` applies to the local frames whose beat 0 is sent after the write's
response, and a change of ``punt_interval`` applies from the next token on. The response
is built at c + 3, and a read returns the value held after edge c + 2. The response then
waits in the command queue until the commands ahead of it have gone and the configuration
parser's local-frame register is free. While local frames wait for ``tx_``, it can leave
long after the completing beat, and it still returns the value held after c + 2.

Transmit merge
--------------

The top merges the slices' frames and its local frames onto ``tx_`` one whole frame
at a time. Frames from one slice leave in the order the slice sent them, and the
responses of one slice therefore follow the order of its commands. The order between
sources follows the rules below, and because it depends on when each frame arrives, the
control plane should still match responses by their tag.

The slices feed a chain of merge nodes, one for each column. There are
ceil(``NUM_SLICES`` / 2) columns, three at six slices and four at eight. Column c holds
slice 2c (south) and slice 2c + 1 (north), and its node takes three inputs: the two
slices and the stream of the node of column c + 1 (upstream). The node of column 0 feeds
the output stage, and the upstream input of the east column never has a beat. With an odd
count the east column has no north slice, and its north input never has a beat either. A
node passes whole frames and counts them in beats as they arrive on ``txs_``, so a slice
response counts as one beat. Each node keeps these registers:

============= ======= ============================================================
Register      Reset   Meaning
============= ======= ============================================================
deficit       0       one signed count per input, lowered by 1 for each beat taken
                      from that input
quantum       (fixed) 8 for each slice input, and 8 x E for the upstream input,
                      where E = ``NUM_SLICES`` - 2c - 2 is the number of slices
                      above 2c + 1, or 0 when none is
last choice   none    the input chosen last
owner         none    the input whose frame is being passed
============= ======= ============================================================

======= =========== ============================= =============================
Column  Slices      E, upstream quantum (six)     E, upstream quantum (eight)
======= =========== ============================= =============================
0       0 and 1     4, 32                         6, 48
1       2 and 3     2, 16                         4, 32
2       4 and 5     0, 0                          2, 16
3       6 and 7     (no column)                   0, 0
======= =========== ============================= =============================

A node chooses an owner on the edge that takes the last beat of a frame, using the
deficits after that beat, and on any edge on which it has no owner and an input has a
beat waiting. At a last beat, the input that sent it counts as waiting. The choice
follows these steps:

#. The waiting inputs with a deficit above 0 are eligible.
#. If no waiting input is eligible, the deficit of every waiting input is raised by its
   quantum, and all waiting inputs are eligible.
#. The first eligible input in the cyclic order south, north, upstream, starting after
   the last choice, becomes the owner. With no last choice the order starts at south.

If the owner chosen at a last beat has no beat on the next edge, the node chooses again
from the inputs that do, with the deficits and the last choice that the first choice
left. When every slice has frames waiting, each slice input receives 8 beats per round at
every node, and the upstream input 8 beats for each of the E slices that it carries, so
each slice gets an equal share of the beats on ``tx_``. Because E counts slices and not
columns, this holds for an odd count too. At seven slices E is 5, 3, 1 and 0, and the
east column serves slice 6 alone.

The output stage takes the frames of node 0 and the top's local frames (its own
responses and the punts, in the order in which the top queues them). It also chooses at
frame boundaries. When both kinds wait, it serves the kind that it did not start last,
and after reset it serves node 0 first. It puts beat 0 of a local frame (see `Local
frames`_) ahead of each slice response.

Hash items against records
--------------------------

Hash items do their read at R2 and their write at R3, and the spine leaves the cycle
after a configuration item to a slice empty for that slice. A record that follows a hash
item on the record bus therefore sees its write, and a record ahead of it does not,
including a record that passed the hash item while it waited in the top (see `Record
credits`_). A record
that has already hit and waits in the buffer is applied even when a HASH_DELETE of its
discriminator follows it.

An insert into a pair of buckets that are both occupied returns status 2 and changes
nothing. No entry is ever moved between ways.

Wheel requests
--------------

=============================================== ==================================================
Requests                                        Outcome
=============================================== ==================================================
two re-arms to one slot, any cycles apart       both bits are set
a re-arm and a load of its slot                 the bit is woken in that slot's scan, whichever
                                                comes first
a re-arm and the scan of another slot           the bit waits in its slot
a tick during a scan                            counted in the backlog, the next slot loads when
                                                the scan register is empty
a re-arm and a wake of the same session         ordered by the state reads, the wake is stale
                                                when the re-arm changed ``armed_slot``
=============================================== ==================================================

Record credits
--------------

The spine holds up to 4 credits for each slice, and it sends an item to a slice only
while it holds a credit for that slice. A credit at the spine may carry the reservation
of an entry of the slice's event FIFO. An item takes one of these reservations at its R1
when there is one, and carries it to its R7, where an event uses it or it is released,
or, when the item is dropped at R3, to the edge after R3, where it is released.

A slice frees the credit of an item as the table shows, and returns each freed credit on
``crd_return``. For a free at edge f, ``crd_return`` is sampled high at edge f + 2.
Credits that are freed together wait in the slice and leave one per cycle. A credit is
returned with a reservation when an event entry is free for it, and otherwise without
one, except the credit that would give the spine all 4 credits of the slice. That credit
waits in the slice until an entry can be reserved for it. While entries are free, the
slice also reserves one for a credit at the spine that has none, at most one per cycle,
on a cycle with no credit waiting in the slice and no item at R1. A returned credit
reserves first, a credit at the spine next, and an expiry last.

======================================== ==================================================
Item                                     Its credit is freed at
======================================== ==================================================
record, or item with ``rec_op`` 3        its R1
configuration item                       the edge at which the transmit builder takes its
                                         response
======================================== ==================================================

A configuration response waits in a response register of its own in the slice, outside
the 4-entry transmit request queue, and it does not count toward a full queue. The
transmit builder takes it when the frame that it is building ends and its 8-beat output
FIFO has at least 2 free entries, ahead of any queued transmit request. An expiry's
transmit therefore delays a response by at most the frame in progress, and while
``txs_ready`` is high the credit comes back within about 10 cycles of the response being
offered.

A slice relies on three rules of the sender of its record bus, which the spine keeps:

1. An item is sent only while the sender holds a credit for the slice.
2. Items to the slice are at least 4 edges apart.
3. A configuration item is sent only while the sender holds all 4 credits of the slice.

With these rules each item issues at R1 + 3 (see `The state port`_). The spacing gives
it the issue slot. Rule 3 keeps the response path free, because a configuration item keeps
its credit until its response has been taken, and it gives a configuration item an event
reservation, because the fourth credit comes back only with one. A record may hold no
reservation, and it is then applied without a change of ``state`` (see `Receive
update`_). Room in the timer wheel's re-arm queue needs no credit, because the expiries yield to
the issues. The record buffer holds one item from its R3 up to and including the edge of
its issue, and under these rules it holds each item only from R3 to R4.

A sender that breaks rule 2 or 3 can make an item wait in the buffer. An item whose
lookup result arrives while the buffer holds an item, on any edge up to and including
that item's issue, is dropped at its R3 in the same way as a record that misses. It does not issue, its event
reservation is released on the edge after R3, and it is counted in ``lookup_misses`` and
not in ``rx_records``. A dropped configuration item frees its credit at its R3 and gets
no response. A hash item (tables 4 to 6) has already made its hash read and write at R2
and R3, and an item of any other table changes nothing. A dropped record's credit was
already freed at its R1. A rule break therefore never keeps a credit, and the spine gets
all 4 credits of the slice back.

The spine keeps rules 1 and 2 for all slices together through the beats that it accepts
and the commands that it launches (see `Latency`_). A slice command waits in the top's
command queue until it is at the head and the spine holds all 4 credits of its own slice,
which keeps rule 3, while records to every slice pass it. A read of the top register
``credits`` returns the credits held for the slice after edge c + 2 (see `Top registers
against traffic`_).

Items to one slice reach it in the order in which their completing beats were accepted
on ``rx_``, records and configuration items alike, except that records can pass a slice
command that waits in the top. Commands leave the command queue in order. A waiting
command reaches its slice after the records
whose completing beats were accepted before its launch, and ahead of the items whose
completing beats come after it. For items to different slices the order is free.

Event path
----------

No event is ever dropped. Each slice has an 8-entry event FIFO, and the top has a
32-entry event queue. An entry of the slice FIFO is reserved for a credit as `Record
credits`_ describes, and for each expiry at its read when an entry is still free after
the credit reservations of that edge. A reservation is used at R7 or E3 when the
operation raises an event, and released otherwise. At most 6 entries are reserved for
items at one time, 4 for the credits and 2 for the items between R1 and R7. An expiry
that detects without a reservation re-arms one slot later, as `Expiry`_ describes, and a
record without one that would change ``state`` is applied without the change, as `Receive
update`_ describes.

A slice queues its events in the order of the edges that raise them (R7 of an issue, E3
of an expiry), and when both fall on one edge, the issue's event comes first. The events
of one session therefore follow the order of its state reads. Each slice's events leave
``evt_`` in that order.

Between slices, the events pass a chain of column stages that is built like the transmit
merge, one event per transfer, and the 32-entry queue passes them to ``evt_`` in the
order in which the stage of column 0 took them. Each stage serves a round of E + 2
positions, where E is the number of slices above 2c + 1 as in the transmit merge, so at
eight slices the rounds of columns 0 to 3 have 8, 6, 4 and 2 positions (6, 4 and 2 at
six). Position 0 prefers the south slice, position 1 the north slice, and positions 2 to
E + 1 the upstream input. The position is 0 after reset. At each choice the stage takes
the preferred input if it has an event waiting, and otherwise the next waiting input in
the cyclic order south, north, upstream. An event taken from the south slice moves the
round to position 1, and one from the north slice to position 2, or to 0 when E is 0. An
event taken from upstream at position p of 2 or more moves the round to p + 1, or to 0
after E + 1, and one taken at position 0 or 1 counts as position 2. As in the transmit
merge, the stage chooses while an event leaves, the input that sent it counts as waiting,
and the choice is made again on the next edge if that input has no event. With an odd
count the east column has no north slice, so at its position 1 the stage takes its south
slice. When every input of every stage has an event waiting at each of its choices, and
every stage is at position 0, as after reset, the events leave in slice order 0 to ``NUM_SLICES`` - 1, and that order repeats.
At eight slices that is 0 to 7, each slice taking one event in eight.

Backpressure
------------

Any ready may be held low for any time, and nothing is lost, except the punts that find
no room in the local frames, which are counted. A held output delays transmits, responses
and events, and not the records that refresh detect deadlines. A state change that a
record cannot make for want of an event entry waits for a later record, or for the
session's next wake when it is a change to Down (see `Remote notes`_).

=================== ====================================================================================
Port held low       Effect
=================== ====================================================================================
``tx_tready``       The slices' 8-beat output FIFOs fill, then their 4-entry transmit request queues.
                    Due transmits are postponed by one slot at a time, with ``next_tx`` set to now,
                    and counted in ``room_rearms``. Detects go on, and so do records. A configuration
                    response waits in its slice, which keeps that item's credit, so the next command
                    to that slice waits in the top's command queue.
``txs_ready``       As ``tx_tready``, for one slice.
``evt_ready``       The top queue fills, then the slices' FIFOs. A slice then returns its credits
                    without a reservation, except the fourth, which it keeps until an entry is free.
                    Records go on, and a record without a reservation that would change ``state`` is
                    applied without the change and counted in ``rx_ignored``, and a change to Down is
                    noted for the session's next wake. Items already holding a reservation queue
                    their events in it. An expiry that finds no free entry at its read postpones a
                    due detect by one slot, with ``deadline`` set to now, and the due transmit of that
                    session with it. Other transmits go on. A command to a slice whose fourth credit
                    is kept waits in the top's command queue.
``evs_ready``       As ``evt_ready``, for one slice.
credits             The spine holds the completing beat of any frame on ``rx_``, whatever its
                    slice, until each slice has a credit for it. A slice command waits in the
                    command queue until the spine holds all 4 credits of its slice. No item waits
                    inside a slice.
``rx_tvalid`` low   Nothing waits. The engine accepts any gap between beats.
=================== ====================================================================================

While ``tx_tready`` is low, up to 3 local frames (punts and the top's own responses) wait
in the top: one being sent, one in the output stage and one in the configuration
parser's local-frame register. A punt never waits for room. A punt with a token is taken
at edge b + 3, where b is the edge of its completing beat, when the local-frame register
is free and no top response waits at the head of the command queue. Otherwise it spends
its token, is dropped and is counted in ``punt_drops``. A top response that finds the
register full waits at the head of the command queue, and the commands behind it wait
for it. When a ready rises again, the queued items leave in their order. ``rx_tready``
also falls on the beats that the rules in `Latency`_ hold, and during reset.

Up to 4 configuration commands wait in the top's command queue, whatever output holds
them. Records and punts behind them go on, and so do the configuration frames of a control
plane that keeps the rule of `Configuration frames`_, at most 4 commands outstanding. A
frame that breaks the rule, and finds 4 commands in the queue, holds ``rx_tready`` low at
its completing beat until a place is free, and every frame behind it on the in-order
``rx_`` stream waits as long.

Latency
=======

A latency is the number of register stages on a path, and each stage is named after the
edge that loads it. The receive path of the top has six stages, T1 to T6, and the slice
path has seven, R1 to R7.

========= ==================================================================
Edge      Stage
========= ==================================================================
T1        captures the completing beat at the ``rx_`` pins
T2, T3    extract the record from a two-beat window
T4        computes the slice and the buckets
T5        transports the item to the bank, which holds a credit for it
T6        the bank drives ``rec_*`` to the slices
R1        captures the item at the slice pins, T1 + 6
R2        reads both hash ways
R3        registers the lookup result, the item enters the buffer
R4        reads the state word (the issue)
R5        registers the word and the agreed interval
R6        registers the detect-time product and the next state
R7        writes the state word, R1 + 6
========= ==================================================================

A record whose completing beat transfers on ``rx_`` at edge T1 is sampled at the slice
pins at R1 = T1 + 6, which is the top latency of 6. It issues at R4 = R1 + 3 and is written
back at R7 = R1 + 6, which is the slice latency of 7. An access at R1 + 7 or later reads
the new word. Once its completing beat has been accepted, no queue, credit, event,
response or expiry delays a record. A slice command that does not wait in the top (see
below) has the same latency. One that waits is launched at a later edge L and sampled at
the slice pins at R1 = L + 6, and from R1 on it is handled like any other item.

The spine keeps this bound by holding ``rx_tready`` low on a beat that may complete an
item until the item can go on: a record until every slice can take it, and a
configuration frame until every slice holds a credit and the command queue has a free
place. The beats below may complete
an item, and the frame is known from its earlier beats. The EtherType is the one after at
most one VLAN tag.

====== ===========================================================================
Beat   Frame
====== ===========================================================================
1      bytes 12 and 13 hold 0x88B5 (a configuration frame)
2      EtherType 0x8847 (MPLS)
3      MPLS whose control packet ends in beat 3, or EtherType 0x0800 or 0x86DD
4      EtherType 0x0800 or 0x86DD whose control packet ends in beat 4
====== ===========================================================================

Such a beat transfers at edge b only when the rules below hold. In them, u is 1 when a
completing beat was accepted, or a slice command was launched, at edge b - 6, b - 5 or
b - 4, because that item has not yet taken its credit at edge b - 2, and u is 0 otherwise.
The completing beat of a configuration frame whose command waits in the top does not
count for u, and its command counts at its launch.

+-----------------------------------------------------+----------------+----------------------+
| Rule                                                | Record frames  | Configuration frames |
+=====================================================+================+======================+
| No completing beat or launch at edges b - 3 to      | yes            | yes                  |
| b - 1                                               |                |                      |
+-----------------------------------------------------+----------------+----------------------+
| Credits held for each slice after edge b - 2        | at least 1 + u | at least 1, and u is |
|                                                     |                | 0                    |
+-----------------------------------------------------+----------------+----------------------+
| Fewer than 4 commands in the command queue after    | no             | yes                  |
| edge b - 2, and no earlier configuration frame's    |                |                      |
| command still to be taken                           |                |                      |
+-----------------------------------------------------+----------------+----------------------+
| No slice command waits at the head of the queue     | yes            | yes                  |
| whose slice, after edge b - 2, holds 4 credits, or  |                |                      |
| 3 credits and a record reached its R1 at edges      |                |                      |
| b - 5 to b - 1                                      |                |                      |
+-----------------------------------------------------+----------------+----------------------+

A beat that may complete an item but does not (beat 2 of an MPLS frame whose packet ends
in beat 3, or beat 3 of a VXLAN frame whose packet ends in beat 4) waits as if it did, and
counts neither for the first rule nor for u. Other beats are never held, also while a
command waits in the top, except in reset. After a reset the spine holds no credit until
the slices return theirs, so the first completing beat of any frame transfers at edge 265
at the earliest (see `Reset`_).

Completing beats are therefore at least 4 cycles apart, and the engine takes at most 250
items per 1,000 cycles. A stream of 3-beat frames (MPLS with one label over IPv4) reaches
that rate, because beats 0 and 1 of each frame follow the completing beat of the frame
before it and only the completing beat waits, for one cycle. A flood of one slice needs
at most 3 of its 4 credits at one time, so the credits do not slow it. Under a flood,
4-beat MPLS frames whose packet ends in beat 3 reach 200 items per 1,000 cycles because
their beat 2 waits, 4-beat VXLAN frames reach 250, and 5-beat frames reach 200 by their
length. The requirement of 240 receives per 1,000 cycles for a flooded slice is therefore
met with 3-beat MPLS frames and 4-beat VXLAN frames. Frames of 5 beats cannot meet it at
one beat per cycle, whatever the rules.

Frames whose completing beat cannot be known before beat 2 reach only 200 receives per
1,000 cycles. These are the 4-beat MPLS frames whose packet ends in beat 3, which
include SR-MPLS stacks of 3 to 7 labels over IPv6 and of 8 labels over IPv4. This is a
known limit of the engine. The workload's frames reach 250.

A slice command whose completing beat transfers at edge c goes at once, with R1 = c + 6,
when the command queue is empty and the spine holds all 4 credits of its slice after edge
c + 1. Otherwise it waits in the queue and is launched at the first edge L at which all of
these hold:

* the command is at the head of the queue,
* the spine holds all 4 credits of the command's slice after edge L - 2,
* no completing beat other than the command's own was accepted and no command was launched
  at edges L - 6 to L - 2,
* record completing beats were held by the last rule of the table at edge L - 1, so no
  beat completes at L - 1.

No beat completes at L, and the earliest launch is L = c + 5 (R1 = c + 11). A slice
command waits in the top from edge c + 2 until edge L + 3, and a top command from edge
c + 2 until its response moves to the local-frame register (see `Top registers against
traffic`_).

A record whose completing beat comes first therefore passes a waiting command. To keep a
stream of records from holding it back, the last rule of the table gives the command
launch priority while its slice holds all 4 credits, or holds 3 and the fourth belongs to
a record that reached its R1 in the last 5 edges (D = 5), because that credit comes back
without help. The records' completing beats then wait until the command is launched.
While its slice keeps a credit for a response that waits in it, or keeps back its fourth
credit for want of an event entry, the command has no priority and records go on.

A latency test measures these edges at the following points, for slice n:

========================= ================================================================
Edge                      Observed at
========================= ================================================================
T1                        ``rx_tvalid`` and ``rx_tready`` of ``bfd_top`` high on the
                          completing beat
R1                        ``g_slice[n].u_slice.rec_valid`` high with the item's ``rec_data``
R7                        ``g_slice[n].u_slice.u_state_port.u_state_mem``: ``ce`` and ``we`` high,
                          ``addr`` the session, ``wdata`` the new word
========================= ================================================================

The spine sustains one beat per cycle on ``tx_``, and on ``rx_`` apart from the beats that
the rules above hold. A slice completes one receive and one expiry every 4 cycles, and
its transmit builder one frame of up to 4 beats every 4 cycles. A 5-beat frame leaves at
the stream's rate.

Reset
=====

``rst_n`` resets the whole engine at the top port and one slice at the slice port.

======================= ===================================================================
Level                   What ``rst_n`` does
======================= ===================================================================
``bfd_top``             Two staging flops delay it before it reaches the top's logic. The
                        bank then stages it once more and drives it to the ``rst_n`` of
                        all slices.
``bfd_slice``           Two staging flops delay it before it reaches the slice's logic.
                        After it ends, the slice clears its state memory, both hash ways
                        and the wheel, then returns its 4 credits.
======================= ===================================================================

A reset returns each control register, counter, queue, FIFO, credit and pipeline stage
to its reset value, the top registers and slice registers to the values in their tables,
``now`` and W to 0, and the LFSR to its seed. The clear writes zeros to the 256 state
words, the 256 entries of each hash way and the 64 wheel slots, one address per cycle in
all three memories at once, in 256 cycles. Tunnel words, templates, the staging register
and the profile table are not changed by a reset. After a reset all sessions are idle,
and the control plane must create the sessions again.

Minimum length
--------------

``rst_n`` must be sampled low on at least 8 consecutive edges at either level. Four are
needed at the top. If rst_n is first sampled low at edge a and first sampled high again
at edge b, the top's logic is held in reset on edges a + 2 to b + 1, and the slices'
logic on edges a + 5 to b + 4. The top samples a slice's outputs with values from
before the reset up to edge a + 5, so the top must still be in reset at edge a + 5,
which needs b - a >= 4. No credit, event or transmit beat that a slice sent before its
own reset is then taken by the top after the top's reset. Each pipeline stage and skid
buffer has a valid bit that is reset, so no longer flush is needed. The other four edges of the minimum are margin, so that a staging flop
added at either level during layout keeps the rule valid. A slice driven alone needs
one edge for its logic and is given the same minimum.

First accepted transfers
------------------------

Edges are counted from edge 0, the first edge that samples ``rst_n`` high after the
reset. No port accepts a transfer while the logic behind it is in reset.

====================================== ===================== ===========================
Event                                  At the top port       At a slice port
====================================== ===================== ===========================
first edge the logic runs              2                     2
first ``rx_`` transfer                 3                     (none)
first completing beat, record          265                   (none)
first completing beat, configuration   265                   (none)
first tick counted                     sampled at 3          sampled at 2
slices' ``rst_n`` sampled high         3                     0
memory clear writes                    (not visible)         2 to 257
``crd_return`` sampled high            (not visible)         259, 260, 261, 262
first item at the slice pins           (not visible)         260 (R1), 268 in the engine
====================================== ===================== ===========================

At the top level the slices' clear runs on edges 5 to 260, and their first credits are
counted by the spine at edge 263. The spine accepts no completing beat of a record frame
before then (see `Latency`_), so a record frame that starts in the first accepted cycle
(edge 3) has its completing beat accepted at edge 265 at the earliest and is then handled
like any other. Its item reaches the slice pins at top edge 271, which is edge 268 of the
slices' count. A configuration frame needs a credit at each slice as well, so its
completing beat is also accepted at edge 265 at the earliest. The spine has counted all
four credits of every slice at edge 266, so a slice command in that frame goes at once
and reaches the slice pins at top edge 271.
A slice driven alone can take its first record at 260, on the first credit, and its
first configuration item at 263, once it has returned all four.
With rst_n first sampled low at edge a (a negative count), ``rx_tready``, ``tx_tvalid``
and ``evt_valid`` are sampled low at edges a + 3 to 2. ``txs_valid``, ``evs_valid`` and
``crd_return`` of a slice are sampled low from edge a + 3 of the slice's count until its
first response, event or credit. A slice ignores ``rec_valid`` while in reset.

Frames in flight
----------------

A reset discards everything in flight. Beats already accepted on ``rx_`` are lost, and
the next beat accepted after the reset is taken as the first beat of a frame, so the
sender of ``rx_`` must restart on a frame boundary. A frame being sent on ``tx_`` is cut
without ``tlast``, so the receiver of ``tx_`` must be reset together with the engine.
Items and responses in flight are lost, and a command whose response had not left gets
none. Events that had not left ``evt_`` are lost.

A PROFILE, TEMPLATE_LO, TUNNEL or TEMPLATE write in flight is either made whole or not
at all, and since reset does not clear these tables, one that was made stays. A PROFILE
or TEMPLATE_LO write is made at its R7, and a TUNNEL or TEMPLATE write when the
transmit builder takes it, at its R7 or after the frame in progress. A write whose edge
comes before the slice's logic enters reset is made. After a reset with commands in
flight, you should therefore write those tables again.
