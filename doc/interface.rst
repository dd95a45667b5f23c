Whimbrel-MTF interface
======================

The mobility tunnel forwarder carries the traffic of roamed wireless clients
between controllers. Frames enter from the switch fabric on the access side
and from one mesh uplink on the mesh side. Each frame is looked up by client
and leaves with a tunnel header added, removed or replaced, or goes to the
host unchanged. This page gives everything that you can see at the ports and
registers, and is complete enough to verify the block from.

Ports
-----

Every port is registered next to its pin. All stream ports and the core
registers are in the ``clk`` domain. The register port is in the
``mgmt_clk`` domain.

===================  =====  =====  ==========================================
Port                 Dir    Bits   Use
===================  =====  =====  ==========================================
``clk``              in     1      core clock, 680 ps
``rst_n``            in     1      core reset, active low, asynchronous
``mgmt_clk``         in     1      register port clock, 4 ns
``mgmt_rst_n``       in     1      register port reset, active low,
                                   asynchronous
``acc_in_tdata``     in     256    access ingress data
``acc_in_tkeep``     in     32     byte enables
``acc_in_tlast``     in     1      last beat of a frame
``acc_in_tuser``     in     32     first-beat side band, see below
``acc_in_tvalid``    in     1
``acc_in_tready``    out    1
``acc_out_*``        out    as in  access egress, ``acc_out_tready`` is an
                                   input
``mesh_in_*``        in     as in  mesh ingress
``mesh_out_*``       out    as in  mesh egress, ``mesh_out_tready`` is an
                                   input
``reg_req``          in     1      register request, level
``reg_we``           in     1      1 for a write
``reg_addr``         in     16     byte address
``reg_wdata``        in     32     write data
``reg_rdata``        out    32     read data, valid while ``reg_ack`` is 1
``reg_ack``          out    1      register acknowledge, level
``test_mode``        in     1      0 in functional mode
``scan_en``          in     1      0 in functional mode
``scan_in``          in     24     scan chain inputs
``scan_out``         out    24     scan chain outputs
===================  =====  =====  ==========================================

Streams
-------

The four streams are AXI4-Stream. A transfer takes place in a cycle in which
``tvalid`` and ``tready`` are both 1. Byte ``k`` of a frame is carried in
``tdata[8*(k%32)+7 : 8*(k%32)]`` of beat ``k/32``. Every beat but the last
has all 32 bytes valid. The last beat has ``tlast`` set and its valid bytes
in the low lanes, ``tkeep`` being a contiguous run of ones from bit 0. The
block reads ``tkeep`` only on the last beat, and sends all ones on the other
beats. Frames carry no FCS. ``tuser`` is read on the first beat of each
frame. On output, ``tuser`` bits 30:0 are set on the first beat and are 0 on
the others, and bit 31 is set only on a last beat.

A field of several bytes is in network order, so byte 12 of a frame holds
the high byte of its EtherType. A register holding an address keeps it as a
number in network order, so the IPv4 address 10.0.0.1 reads 0x0A000001.

Access ingress side band
^^^^^^^^^^^^^^^^^^^^^^^^

=========  ===================================================================
Bits       Meaning on the first beat of ``acc_in``
=========  ===================================================================
11:0       frame length in bytes (the stated length), 1 to 4,095
23:12      VLAN of the client, resolved by the fabric
24         host bypass: send the frame to ``mesh_out`` unchanged
25         CAPWAP data frame from a local AP
31:26      reserved, 0
=========  ===================================================================

For a CAPWAP frame from an AP, bits 23:12 carry the client's VLAN, which the
fabric resolves from the AP and its WLAN. It is not the VLAN of the outer
frame. The outer frame's own tag, if any, is only skipped.

``mesh_in_tuser`` is not read.

Egress side band
^^^^^^^^^^^^^^^^

=========  ===================================================================
Bits       Meaning on ``acc_out`` and ``mesh_out``
=========  ===================================================================
11:0       length of the frame as sent, in bytes (0 on ``acc_out`` for a
           host frame of pass one from the mesh side, whose length is known
           only at its last beat)
23:12      ``acc_out``: VLAN (see the table of outcomes); ``mesh_out``: 0
24         ``acc_out``: host mark; ``mesh_out``: 0
29:25      ``acc_out``: reason code for a host frame, else 0; ``mesh_out``: 0
30         abort beat (see Resets)
31         on a last beat only: bad frame, to be dropped by the receiver
=========  ===================================================================

Forwarding
----------

Every frame that is not sent unchanged is looked up by one client key, the
client's VLAN (12 bits) and a MAC address (48 bits). The ingress and the
outer destination select the key and the client entry kind that the frame
needs.

.. list-table::
   :header-rows: 1
   :widths: 34 12 8 36

   * - Frame
     - Key
     - Kind
     - Leaves as
   * - ``acc_in``, bit 24 set (host bypass, whatever bit 25)
     - none
     - none
     - unchanged on ``mesh_out``
   * - ``acc_in``, bit 25 set (CAPWAP from an AP, uplink at the point of
       attachment)
     - VLAN of tuser, inner source
     - FOREIGN
     - outer header stripped, peer p's tunnel header inserted, on
       ``mesh_out``
   * - ``acc_in``, native (downlink at the point of presence)
     - VLAN of tuser, destination
     - ANCHOR
     - peer p's tunnel header inserted, on ``mesh_out``
   * - ``mesh_in``, to the local anchor address (uplink at the point of
       presence)
     - inner tag VLAN, inner source
     - ANCHOR
     - outer header and inner tag stripped, on ``acc_out`` with the VLAN in
       tuser
   * - ``mesh_in``, to the local foreign address (downlink at the point of
       attachment)
     - inner tag VLAN, inner dest.
     - FOREIGN
     - outer header and inner tag stripped, AP a's CAPWAP header inserted,
       on ``acc_out``
   * - ``mesh_in``, as the row above
     - as above
     - MOVED
     - stripped, recirculated with q, then peer q's tunnel header inserted,
       on ``mesh_out``

Every other frame goes to the host: it leaves ``acc_out`` unchanged, with
the host mark and a reason code. Every frame sent into a peer tunnel carries
an inner 802.1Q tag with the client's VLAN (priority 0). A delivery or an
AP tunnel frame on ``acc_out`` has its first inner tag removed (a second tag
stays), and the client's VLAN is in ``acc_out``'s tuser.

Parsing
^^^^^^^

The outer Ethernet header may carry one 802.1Q tag (EtherType 0x8100),
which is skipped. The outer IP header is IPv4 (EtherType 0x0800) or IPv6
(0x86DD). A tunnel is CAPWAP over UDP (IP protocol or next header 17) or
EtherIP (97). The block reads these fields and nothing else:

* IPv4: version 4, IHL, total length, the MF flag and fragment offset,
  protocol, destination address. The header checksum is not checked.
* IPv6: version 6, payload length, next header, destination address.
  Extension headers are not parsed.
* UDP: destination port, which must equal ``UDP_TTL.port``.
* CAPWAP: version and type 0, HLEN (header length in 4-byte words) of 2 to
  4, the T and F flags 0. The header is skipped whole.
* EtherIP: the 2-byte header must be 0x3000.

The outer header length is the Ethernet header (14, or 18 with a tag), the
IP header (20 or 40), and the tunnel header (UDP 8 plus 4 times HLEN, or 2).
The inner frame starts right after it.

A frame from the mesh side must have an inner 802.1Q tag. A frame from the
access side, native or inside CAPWAP, must be untagged.

Checks and reason codes
^^^^^^^^^^^^^^^^^^^^^^^

The checks are made in the order of the two lists below. The first that
applies sends the frame to the host with its reason code.

For ``acc_in`` (a host bypass frame is sent unchanged without any check):

#. stated length over 2,048: ``TOO_LONG``;
#. for a CAPWAP frame from an AP: outer EtherType not IPv4 or IPv6, or the
   IP version field wrong: ``MALFORMED``; an IPv4 MF flag or a nonzero
   fragment offset, or an IPv6 next header of 44: ``OUTER_FRAGMENT``; IHL not
   5, protocol not UDP, wrong UDP port, a CAPWAP field wrong, an inner frame
   shorter than 14 bytes (the stated length less the outer header) or a
   tagged inner frame (EtherType 0x8100 at byte 12): ``MALFORMED``;
#. for a native frame: stated length under 14, or a tagged frame
   (EtherType 0x8100 at byte 12): ``MALFORMED``.

For ``mesh_in``:

#. outer EtherType not IPv4 or IPv6: ``NOT_TUNNEL``;
#. IP version field wrong: ``MALFORMED``;
#. destination neither the local anchor nor the local foreign address of
   its IP version: ``NOT_TUNNEL`` (if both local addresses are equal, the
   frame is taken as addressed to the anchor);
#. stated length (outer Ethernet header plus IPv4 total length, or plus 40
   and the IPv6 payload length) over 2,048: ``TOO_LONG``;
#. an IPv4 MF flag or a nonzero fragment offset, or an IPv6 next header of
   44: ``OUTER_FRAGMENT``;
#. IHL not 5, protocol not UDP or EtherIP, wrong UDP port, a CAPWAP or
   EtherIP field wrong, an inner frame shorter than 18 bytes (the stated
   length less the outer header), or an inner EtherType at byte 12 that is
   not 0x8100: ``MALFORMED``.

Then the lookup, for every frame that passed:

#. no valid client entry with the key in its set: ``MISS``;
#. an entry of another kind than the table of forwarding allows:
   ``WRONG_KIND``;
#. the frame goes into peer p's tunnel and peer entry p is not valid:
   ``PEER_INVALID``; it goes to AP a and AP entry a is not valid:
   ``AP_INVALID``;
#. the outer packet would exceed peer p's path MTU and the frame cannot be
   fragmented: ``MTU_EXCEEDED``.

========  ====================  ================================================
Code      Name                  Meaning
========  ====================  ================================================
0         none                  not a host frame
1         ``MISS``              no client entry for the key
2         ``WRONG_KIND``        client entry of a kind that the frame cannot use
3         ``NOT_TUNNEL``        mesh frame that is not IP, or not addressed to a
                                local tunnel address
4         ``OUTER_FRAGMENT``    outer IP fragment
5         ``MALFORMED``         a header field that the block cannot accept
6         ``TOO_LONG``          stated length over 2,048 bytes
7         ``PEER_INVALID``      peer entry not valid
8         ``AP_INVALID``        AP entry not valid
9         ``MTU_EXCEEDED``      over the path MTU and not fragmentable
10        ``PASS2_INVALID``     peer entry q not valid in pass two
========  ====================  ================================================

The VLAN in ``acc_out``'s tuser is the client's VLAN for a delivery, the
VLAN of ``acc_in_tuser`` for a host frame from the access side, 0 for a host
frame from the mesh side, and the client's VLAN for a host frame of pass two.

Recirculation
^^^^^^^^^^^^^

A MOVED frame is handled in two passes. Pass one strips the outer header and
the inner tag, as for a delivery to the access side, and writes the frame
into the recirculation buffer together with the client's VLAN and the
entry's peer index q. Pass two reads only peer entry q and inserts its
tunnel header, as for a native access frame. A rewrite of the client entry
between the passes cannot change the outcome. If entry q is not valid in
pass two, the stripped frame goes to the host with ``PASS2_INVALID`` and the
client's VLAN. Pass two applies the path MTU rule like any mesh-bound frame.

Headers built
-------------

Headers are built from the tables and registers below. A tunnel toward a
peer or an AP uses these bytes, in order:

==================  ======  ====================================================
Field               Bytes   Value
==================  ======  ====================================================
destination MAC     6       next-hop MAC of the entry
source MAC          6       ``LOCAL_MAC``
802.1Q tag          4       0x8100, then priority 0, DEI 0, VLAN of the entry
EtherType           2       0x0800 for IPv4, 0x86DD for IPv6
IPv4 header         20      version 4, IHL 5, DSCP of the entry with ECN 0,
                            total length, identification 0, DF set, fragment
                            offset 0, TTL from ``UDP_TTL.ttl``, protocol 17 or
                            97, header checksum, source, destination
IPv6 header         40      version 6, traffic class DSCP with ECN 0, flow label
                            0, payload length, next header 17 or 97, hop limit
                            from ``UDP_TTL.ttl``, source, destination
UDP header          8       source port ``UDP_TTL.port``, destination port of
                            the entry, length, checksum 0 (CAPWAP only)
CAPWAP header       8       byte 0 is 0; bytes 1 to 3 hold HLEN 2, RID, WBID,
                            and the flags T, F, L, W, M, K and three reserved
                            bits, all 0; bytes 4 to 7 are 0 (CAPWAP only)
EtherIP header      2       0x3000 (EtherIP only)
==================  ======  ====================================================

A peer tunnel uses RID 0 and WBID 1. An AP tunnel uses the RID and WBID of
the AP entry and is always CAPWAP. The UDP checksum is 0, which RFC 6935
allows for tunnels over IPv6, because the outer packet is never fragmented.

The source address of a peer tunnel is the local foreign address of the IP
version when the peer entry's remote role is 1 (the remote address is that
controller's anchor address), and the local anchor address when it is 0. The
source address of an AP tunnel is the local AP address.

After the tunnel header, a frame into a peer tunnel carries the inner
destination and source MAC, the inner tag with the client's VLAN, and the
rest of the inner frame from its EtherType on. A frame into an AP tunnel
carries the inner frame without its first inner tag (see Forwarding).

Lengths
^^^^^^^

The inner frame length counts the inner frame as sent, with its tag in a
peer tunnel and without it in an AP tunnel. The outer packet length P is the
IP header (20 or 40), the tunnel header (16 for CAPWAP, 2 for EtherIP) and
the inner frame length. IPv4 total length is P, IPv6 payload length is
P - 40, UDP length is P less the IP header.

A frame's stated length is the tuser length for ``acc_in`` and the length
from the outer IP header for ``mesh_in`` (see Checks). Both ingresses take a
frame of any received length, and no received length stops an ingress. A
frame whose received length (up to ``tlast``) differs from its stated length
is handled by its stated length:

* shorter than stated: the missing bytes are sent as zeros, and the last
  frame made from it is marked bad;
* longer than stated, from the access side: the extra bytes are dropped, and
  the last frame made from it is marked bad;
* longer than stated, from the mesh side: the extra bytes are Ethernet
  padding and are dropped without a mark.

The checks read the bytes as received, past the stated length too, and
missing bytes as zeros.

Each frame marked bad is counted once in ``ACC_LENGTH_ERRORS`` or
``MESH_LENGTH_ERRORS`` by its ingress. A MOVED frame keeps its length error
into pass two, where its last frame is marked bad. A host frame of pass two
carries its length as sent and keeps its length error mark. A host frame of
pass one from the mesh side leaves unchanged at its own ``tlast``, whatever
its length, and is never marked. A host frame from the access side and a
host bypass frame follow the stated length like any access frame.

Fragmentation
^^^^^^^^^^^^^

A frame into a peer tunnel whose outer packet length P exceeds the peer
entry's path MTU is split into inner IPv4 fragments before encapsulation,
if the inner frame (untagged, as received) has EtherType 0x0800, version 4,
IHL 5 and DF clear, and its total length T is at least 20 and fits the
inner frame (14 + T is at most the inner frame length). Otherwise it goes to
the host with ``MTU_EXCEEDED``.

Each piece is a whole inner frame: the inner MACs, the inner tag, EtherType
0x0800, a copy of the inner IPv4 header, and a slice of the inner IPv4
payload. The slice size is

    D = 8 * floor((MTU - H - 38) / 8)

where H is the IP header and tunnel header (20 or 40, plus 16 or 2). If D is
under 8, the frame goes to the host with ``MTU_EXCEEDED``. The payload of
N = T - 20 bytes makes ceil(N / D) pieces, and one for N = 0, each of D
bytes but the last. In piece k the inner header has total length 20 plus the
slice, fragment offset equal to the original offset plus k * D / 8, MF set
in every piece but the last, and the original MF in the last; its checksum
is recomputed, and every other field is copied. Bytes of the inner frame
after its IPv4 packet are dropped. Each piece gets its own tunnel header and counts as a frame
for the peer's transmit counter and in ``FRAGMENTS``. The block may leave up
to four idle cycles on ``mesh_out`` between pieces.

Tables
------

The host writes the tables through the register port. Each header lane holds
a copy of the client, peer and AP tables, and both copies are written
together, so you see one table of each.

Client table
^^^^^^^^^^^^

The client table holds 512 sets of 4 ways. The set of a key is the XOR of
its seven 9-bit slices, the key being the VLAN in bits 59:48 and the MAC in
bits 47:0 (bits 59:54 form the last slice, zero-extended). The host places
each entry in a way of its key's set. If two valid ways of a set hold the
key, the lowest way is used. The table index of an entry is
``set * 4 + way``.

===========  ================================================================
Bits         Client entry field
===========  ================================================================
47:0         MAC (first byte on the wire in bits 47:40)
59:48        VLAN
60           valid
62:61        kind: 0 FOREIGN, 1 ANCHOR, 2 MOVED, 3 never used by a lookup
             (a hit gives ``WRONG_KIND``)
71:64        peer index p (FOREIGN: the anchor, ANCHOR: the point of
             attachment, MOVED: the new peer q)
80:72        AP index a (FOREIGN)
95:88        receive peer (MOVED: the anchor that sent the frame)
others       reserved, written as 0
===========  ================================================================

Peer and AP tables
^^^^^^^^^^^^^^^^^^

The peer table holds 256 entries and the AP table 512, of 256 bits each.
A peer entry describes one remote tunnel endpoint, so a controller that is
both anchor and point of attachment for this one takes two entries.

===========  =====================================  ============================
Bits         Peer entry                             AP entry
===========  =====================================  ============================
127:0        remote address (IPv4 in 31:0)          AP address (IPv4 in 31:0)
175:128      next-hop MAC                           next-hop MAC
187:176      VLAN of the outer tag                  VLAN of the outer tag
193:188      DSCP                                   DSCP
194          1 for IPv6, 0 for IPv4                 1 for IPv6, 0 for IPv4
195          1 for CAPWAP, 0 for EtherIP            reserved
196          remote role: 1 if the remote address   reserved
             is the peer's anchor address
197          valid                                  valid
215:200      UDP destination port                   UDP destination port
227:216      path MTU in bytes                      reserved
225:216                                             RID in 220:216, WBID in
                                                    225:221
others       reserved, written as 0                 reserved, written as 0
===========  =====================================  ============================

Per-peer counters
^^^^^^^^^^^^^^^^^

Each peer entry has a transmit and a receive counter word of 64 bits: frames
in bits 63:40 and bytes in bits 39:0, each wrapping around. A frame sent on
``mesh_out`` into peer p's tunnel (each fragment piece too) adds one frame
and its length as sent to transmit counter p. A tunnel frame from the mesh
side that is delivered to ``acc_out`` or written into the recirculation
buffer adds one frame and its stated length to a receive counter: the
counter of peer p for ANCHOR and FOREIGN entries, and of the receive peer
for MOVED entries. Host frames and host bypass frames are not counted per
peer.

Every counter but ``HOST_FRAMES`` takes a frame when its last beat leaves
its payload path for the egress, or enters the recirculation buffer. On
``mesh_out``, and for a frame from the mesh side on ``acc_out``, the egress
port's output and skid registers may then still hold up to two beats of the
frame, so a read while the egress stalls can count a frame whose last beat
has not left. A host frame from the access side passes one more register
first, where it also waits for any frame from the mesh side that holds
``acc_out`` to end, so ``ACC_LENGTH_ERRORS`` can count it that much earlier.
``HOST_FRAMES`` takes a frame when its first beat leaves ``acc_out``.

Register port
-------------

A register access is a four-phase level handshake on ``mgmt_clk``. You
raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold
them. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read.
You then drop ``reg_req``, the block drops ``reg_ack``, and you may raise
``reg_req`` again in the next cycle after ``reg_ack`` is 0. Addresses are
byte addresses of 32-bit registers, and bits 1:0 are ignored. A read of an
address that is not listed returns 0, and a write to it or to a read-only
register is acknowledged and has no effect.

``ID`` and ``STATUS`` live in the ``mgmt_clk`` domain and raise ``reg_ack``
two cycles of ``mgmt_clk`` after ``reg_req`` rises. ``core_ready`` reaches
``STATUS`` through a two-flop synchronizer, so it may be up to three cycles
of ``mgmt_clk`` old.
Every other register lives in the ``clk`` domain, and an access to it
crosses to the core and back. A core access waits while the core is in
reset or clearing, and is carried out when ``STATUS.core_ready`` is 1.

=======  ======================  ====  ==========  ==============================
Address  Name                    Type  Reset       Content
=======  ======================  ====  ==========  ==============================
0x0000   ``ID``                  RO    0x4D544601
0x0004   ``STATUS``              RO    0           bit 0 ``core_ready``
0x0010   ``TABLE_DATA0``         RW    0           bits 31:0 of an entry
...      ...                                       ...
0x002C   ``TABLE_DATA7``         RW    0           bits 255:224 of an entry
0x0030   ``TABLE_CMD``           RW    0           15:0 index, 18:16 table,
                                                   31 write (1) or read (0)
0x0040   ``LOCAL_MAC_HI``        RW    0           15:0 MAC bytes 0 and 1
0x0044   ``LOCAL_MAC_LO``        RW    0           31:0 MAC bytes 2 to 5
0x0048   ``ANCHOR_IPV4``         RW    0           local anchor address
0x004C   ``FOREIGN_IPV4``        RW    0           local foreign address
0x0050   ``AP_IPV4``             RW    0           local AP address
0x0054   ``UDP_TTL``             RW    0x0040147F  15:0 port (5247), 23:16 TTL
0x0058   ``RECIRC_THRESHOLD``    RW    64          6:0 beats
0x0060   ``ANCHOR_IPV6``         RW    0           four words, bits 127:96 first
0x0070   ``FOREIGN_IPV6``        RW    0           four words
0x0080   ``AP_IPV6``             RW    0           four words
0x0100   ``HOST_FRAMES``         RO    0           frames sent with the host mark
0x0104   ``ACC_LENGTH_ERRORS``   RO    0           access frames marked bad
0x0108   ``MESH_LENGTH_ERRORS``  RO    0           mesh frames marked bad
0x010C   ``FRAGMENTS``           RO    0           fragment pieces sent
=======  ======================  ====  ==========  ==============================

Bits that the table does not list read 0. The read-only counters are 32
bits and wrap around. ``RECIRC_THRESHOLD`` withholds access heads while the
recirculation buffer holds more beats than its value, so that back-pressure
lands on the fabric. The rate of the mesh ingress under it is not
specified.

Table commands
^^^^^^^^^^^^^^

A write to ``TABLE_CMD`` runs a table command, and its acknowledge comes when
the command is complete. Table 0 is the client table (index 0 to 2047),
1 the peer table (0 to 255), 2 the AP table (0 to 511), 3 the transmit
counters and 4 the receive counters (0 to 255). Index bits beyond the range
are ignored. A write command takes the entry from ``TABLE_DATA0`` to
``TABLE_DATA7`` (a client entry from the first four). A read command puts the
entry there, with the unused words set to 0, and a counter word in
``TABLE_DATA0`` (bits 31:0) and ``TABLE_DATA1``. A write command to a counter
table, and any command to table 5 to 7, does nothing. Reserved bits of an entry are stored
and read back as written.

Requests that meet
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a table write and lookups of the same entry in flight
     - each lookup sees either the old or the new entry whole: a frame whose
       head was taken before the write sees the old one, one taken after it
       the new one. Every frame whose first beat enters after ``reg_ack``
       rises sees the new entry.
   * - a table write and frames in pass two
     - pass two reads peer entry q alone, at its own time; the old-or-new
       rule holds for that entry
   * - a counter read and counter updates
     - the read includes every update made before the command reached the
       core and none made after its acknowledge; those in between may or may
       not be in
   * - two updates of one counter in back-to-back cycles, or from both
       directions
     - both are counted
   * - frames for ``acc_out`` from three sources: the frames from the mesh
       side (deliveries, AP tunnel frames and mesh host frames, in one
       order), host frames from the access side, and host frames of pass two
     - frames leave whole, each source in its own order; the order between
       sources is free
   * - access frames and pass-two frames for ``mesh_out``
     - each source in its own order; the order between them is free
   * - a host frame from the access side while ``acc_out`` is busy
     - it waits for the mesh-to-access frame to end, and the mesh-bound
       access frames behind it wait too
   * - a register write and traffic
     - frames in the block when the write is made may see either value;
       every frame whose first beat enters after ``reg_ack`` rises sees the
       new one

Resets
------

Each clock domain has its own reset. Both are asserted low at any time, and
each enters and leaves through a three-stage synchronizer in its own domain.
A reset therefore acts from the fourth rising edge of its own clock after its
pin falls, or the fifth if the pin falls within the first stage's setup
time, and the ports are idle as stated below from then on.

``rst_n`` (core)
  Hold it low for at least 8 cycles of ``clk``. ``acc_in_tready`` and
  ``mesh_in_tready`` fall one cycle before the reset acts inside, so that no
  beat is taken while the logic behind them is in reset. A beat taken before
  then belongs to a frame that is lost. From the edge at which the reset
  acts, while ``rst_n`` is low and while the core clears its tables
  afterwards (256 cycles, leaving every table word 0), ``acc_in_tready``,
  ``mesh_in_tready``, ``acc_out_tvalid`` and ``mesh_out_tvalid`` are 0 and
  ``STATUS.core_ready`` reads 0. An egress beat that is stalled by its
  ``tready`` is withdrawn at that edge. Every frame inside the block is lost,
  and every table entry, counter and core register returns to its reset value.
  The block is ready within 300 cycles after ``rst_n`` rises. It then sends
  one abort beat on each egress before any frame: ``tvalid`` and ``tlast``
  set, ``tuser`` 0xC0000000, ``tkeep`` and ``tdata`` 0. The receiver drops
  that beat together with any frame that it has open, so that a frame cut by
  the reset is not joined to the next one. Each ingress discards beats up to
  and including the first ``tlast`` after the reset, because the neighbour
  may be in mid-frame. A core register request that is pending across the reset is
  carried out after the clear, and one that had already run but was not yet
  acknowledged runs a second time. Because the reset also clears
  ``TABLE_DATA``, a ``TABLE_CMD`` write that runs after the clear writes an
  empty entry, and you write the tables again after every core reset. A core write whose acknowledge reaches
  ``reg_ack`` up to 4 cycles of ``mgmt_clk`` after ``rst_n`` falls may have
  been erased by the reset.

``mgmt_rst_n`` (register port)
  Hold it low for at least 8 cycles of ``mgmt_clk``. From the edge at which
  it acts, while it is low, ``reg_ack`` is 0 and ``reg_req`` is not taken. A
  request that was in progress is abandoned, and you issue it again: a table
  command may still have taken effect. A request still raised when the reset
  ends is taken as a new one, and so is one that you raise in the first cycle
  after the reset. Either is answered once the core has finished any
  abandoned request. Traffic is not affected.

Both resets together have both effects. A reset of one domain never changes
the other domain's registers.

Throughput
----------

Each direction carries one beat a cycle at once, for frames of one kind in
each direction, of 64 bytes and up as received, with both egresses ready
and no host frames. For each direction the busier of its ingress and egress
carries a beat every cycle: the ingress when headers shrink or keep their
length, the egress when they grow. The workload run measures this as
``beats_per_kcycle``, the smaller of the two directions' rates over a steady
window of at least 4,000 cycles, in beats per 1,000 cycles.
