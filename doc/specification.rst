Whimbrel-MTF specification
==========================

Whimbrel-MTF is the mobility tunnel forwarder of a wireless LAN controller's
switch chip. It carries the traffic of roamed clients between controllers
over EtherIP and CAPWAP data tunnels, keyed by client. The point of
attachment tunnels a client's frames to its point of presence, and the point
of presence tunnels the replies back. The chip holds four copies, one for
each 200G mesh uplink, and this specification covers one.

The block is one flat level, ``mtf``, in the ASAP7 kit, clocked at 680 ps
(1.47 GHz) at the slow corner (SS, 0.63 V, 100 C). What you see at its ports
and registers is specified in the interface guide (Whimbrel-MTF interface).
This page gives the design behind it: units, pipeline, memories, clocks,
floorplan, and the budgets that the layout must meet.

Data flow
---------

Frames enter from the switch fabric on the west edge (``acc_in``) and from
the mesh uplink on the east edge (``mesh_in``). Each ingress has a parser
that writes the frame into its payload buffer as it arrives, reads the
headers from the first four beats, and offers one head for each frame to the
arbiter. The arbiter grants up to two heads a cycle, one to each header lane,
from the two parsers and the recirculation buffer. A lane looks up the
client, then the peer or AP entry, and builds the outer header. Its result
enters the result queue of the frame's direction in grant order. A payload
path reads a frame from its buffer once that frame's result is at the head
of its queue, strips and inserts headers, and sends the frame to its egress.

Each buffer is a ring of 128 beats with an 8-bit write pointer, whose top
bit counts the laps. A frame's start is the write pointer at its first beat,
and it travels with the head and the result, so a frame's place in the
buffer never depends on the frame before it. The payload path frees every
beat before the one that it takes, and that beat too unless the next piece
of a fragmented frame can start in it. Where a frame goes on past its
stated end, the path reads and drops the rest up to the frame's own last
beat while it has no other frame to read. Once it takes a later frame of
the same buffer, that frame's first beat frees the rest. A host frame from
the mesh side is read up to its own last beat however long it is. No
received length therefore holds a buffer, and a frame longer than the
buffer passes through it as it arrives.

==================================  ======================  =================
Unit                                Module                  Clock
==================================  ======================  =================
access parser                       ``mtf_acc_parser``      ``clk``
mesh parser                         ``mtf_mesh_parser``     ``clk``
arbiter and table slot              ``mtf_arbiter``         ``clk``
header lane, one for each lane      ``mtf_header_lane``     ``clk``
result merge and result queues      ``mtf_result_merge``    ``clk``
payload path, access to mesh        ``mtf_payload_a2m``     ``clk``
MTU fragmenter                      ``mtf_fragmenter``      ``clk``
payload path, mesh to access        ``mtf_payload_m2a``     ``clk``
egress merge and port registers     ``mtf_egress``          ``clk``
frame buffers                       ``mtf_buffers``         ``clk``
per-peer counters                   ``mtf_counters``        ``clk``
core registers                      ``mtf_regs``            ``clk``
register port and clock crossing    ``mtf_reg_cdc``         both
table commands and clear            ``mtf_table_ctrl``      ``clk``
==================================  ======================  =================

Wrappers hold every memory (``mtf_sram_256x128``, ``mtf_rf_128x64``), clock
gate (``mtf_clock_gate``, an ICG with its test enable) and synchronizer
(``mtf_sync``). The parameter ``NUM_LANES`` sets the number of header lanes.
It is 2, and 1 is accepted. One lane removes 14 macros and about a third of
the cells, and holds the throughput from 128-byte frames.

Lane pipeline
-------------

A macro registers its address at the clock edge that starts its read, so the
macro's input register is the stage boundary and the logic ahead of it drives
the address pins directly.

=====  =====================================================================
Cycle  Lane stage
=====  =====================================================================
0      grant registered in the lane, hash of the key to a 9-bit set drives
       the eight client macros' addresses
1      client read from four ways, 60-bit compares, into flops as a one-hot
       hit with every way's kind and indices
2      lowest-way select and kind check drive the peer and AP macros'
       addresses
3      peer and AP entries read, into flops
4      header fields selected, lengths, MTU decision, partial IPv4 checksum
5      checksum folded, header assembled, written into the direction's
       result queue
=====  =====================================================================

Grant to merged result is six cycles, the depth for which the payload
buffers are sized. Both lanes have the same fixed latency, so results of
both lanes enter each queue in grant order without reordering storage. A
host table command rides an empty grant slot down both lanes. It writes the
client copies at the slot's cycle 0 and the peer and AP copies at its cycle
2, so that a lookup granted before the slot sees the old entry and one
granted after it sees the new one.

The cycle-1 path is the longest in the block: the macro's read (218 ps, 240
ps with the 10% derate for a typical-only view) and the four compares. With
the way select in the same cycle it reached 615 ps before any wire, so the
select and the kind check move to cycle 2, ahead of the peer and AP address
pins, where they share the cycle with a few levels of logic only. Each way
gets its own copy of the set's top bit, because one flop driving all four
ways' selects put a buffer tree ahead of the compare.

Memories
--------

======================  ======================  ========  ======  =================================
Memory                  Macro                   Per lane  Shared  Organization
======================  ======================  ========  ======  =================================
client table            ``fakeram_256x128``     8                 way w in macros 2w and 2w+1, set
                                                                  bit 8 picks the macro
peer table              ``fakeram_256x128``     2                 256 entries, bits 127:0 and
                                                                  255:128
AP tunnel table         ``fakeram_256x128``     4                 512 entries, two deep by two wide
payload buffer, access  ``fakeregfile_128x64``            4       128 beats of 256 bits
payload buffer, mesh    ``fakeregfile_128x64``            4       128 beats of 256 bits
recirculation buffer    ``fakeregfile_128x64``            4       128 beats of 256 bits
per-peer counters       ``fakeregfile_128x64``            4       transmit and receive, 256 words
                                                                  of 64 bits each
======================  ======================  ========  ======  =================================

That is 28 + 16 = 44 macros with two lanes. Each buffer keeps a last bit and
a byte count for every beat in flops beside the macros, so that a payload
path can follow the writer before the frame has ended. Every macro has a
typical view only, so every figure that rests on a macro's timing or power
is an estimate.

Clocks and resets
-----------------

==============  ==========  ===============  ===================================
Clock           Period      Period in shift  Domain
==============  ==========  ===============  ===================================
``clk``         680 ps      5 ns             everything but the register port
                                             interface
``mgmt_clk``    4 ns        5 ns             register port interface,
                                             asynchronous to ``clk``
==============  ==========  ===============  ===================================

The register port's request and response cross as held data under a
four-phase level handshake through two-flop synchronizers. Configuration
registers live in the ``clk`` domain. The core side's request synchronizer
is held in reset until the post-reset clear ends, so a request pending
across a core reset runs after the clear.

Each reset leaves through a three-stage synchronizer in its own domain.
Every flop has a synchronous reset or none, so every flop can be a scan
flop. Each clock gate's enable is forced on while its domain's reset is
asserted, so that flops behind a closed gate are reset too. The enables of
the realigners' job banks, the pass-two head FIFO and the result queues are
registered a cycle ahead of their gates, and those registers reset to open,
so their gates are forced on from the second cycle of a reset. The minimum
reset length of 8 cycles covers the three synchronizer stages, the cycle in
which the reset acts on every flop with its gate forced on, the one cycle
that a registered enable lags, and a margin of three cycles.

Modes
^^^^^

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and both clocks run at 200 MHz from the tester, in phase.
There are 24 scan chains, ``scan_in[23:0]`` to ``scan_out[23:0]``, balanced
within one flop and stitched by location after the first global placement. A
chain that changes clock domain gets a lockup latch. Clock gates take
``scan_en`` on their test enable, and ``test_mode`` bypasses the reset
synchronizers.

Floorplan
---------

The macros take 43,820 um2: 28 of 16.72 by 84 um and 16 of 8.36 by 33.6 um.
The outline is landscape at 1.3:1, and is fixed at RTL freeze from a
starting utilization of 62% (cells and macros over the core). At RTL freeze
the design synthesized to 105,375 cells with 19,061 um2 of cell area, which
replaced the plan's estimate of about 82,000 cells and 13,000 um2. With the
macros that fixes the core at 1,035 rows of 6,720 sites, 362.88 by 279.45 um,
and the die at 367.20 by 283.77 um (104,200 um2) with 2.16 um margins. The
62% sizing gives 6,721 sites, but that die would exceed the specification's
104,215 um2 by 0.7 um2, so the core is one site narrower. Two 84 um bands
with their halos leave a middle band of about 104 um.

Lane 0's 14 macros form a band along the north edge and lane 1's along the
south edge, unrotated, in mirrored pairs whose pin edges face a shared
channel of about 12 um. Seven pairs take 318 um of a band's width. The read
data pins lie in the lower 37 um of each macro's pin edge, so the south band
is flipped about the x axis to bring them next to the middle band too. In
each band the AP pairs sit on the west side, toward the access egress that
they feed, the eight client macros in the middle around the compare logic,
and the peer pair on the east side, toward the mesh egress. The south band
opens a channel of about 10 um after its fourth pair from the west, and the
clock, reset, register port and test pins enter there.

The middle band, about 104 um high, carries the 256-bit datapaths from edge
to edge. From west to east it holds the access ports and parser, the access
payload buffer and the recirculation buffer, the mesh-to-access strip and
insert logic, the arbiter, result merge and result queues at the centre, the
access-to-mesh insert logic and fragmenter, the counters and the mesh payload
buffer, and the mesh parser and ports. Signals route over the macros on M5
to M7, since the macros block M1 to M4. Each 256-bit hop is registered at no
more than about 150 um.

The 16 register files stand in eight mirrored pairs near the edges of the
middle band, alternately against the south and the north band, 6 um from
it. Four pairs sit in the west quarter and four in the east quarter, so the
centre of the band, which holds the result queues and the realigners, has no
macro, and the band keeps M2 to M4 over its full height between the pairs.
Each pair is centred on a gap between two RAM pairs of the band beside it,
never in front of a RAM pin channel. Centred on
the middle band, the register files had split it in two and global routing
overflowed over them; the layout runs record the trials.

Each register file stands a fraction of a track off its pair's nominal place
(less than 0.144 um), so that no M3 or M5 track crosses its pins. Its M4 pins
are 24 nm wide at the pin edge and its M4 supply stripes end 24 nm further
in, level with the pins' edges; a pin reached by a via from a track over it
gets an M4 pad that comes within spacing of a stripe. Between the tracks the
router reaches every pin along M4 from the channel.

The egress ports keep their registers in regions along their own edges: the
access port's at the west end of the middle band and the mesh port's at the
east end, each 30 um wide. An output has the rest of the period after its
external delay from the register to the pin, and the ready input the same
to reach every enable of the port, so the output registers, the skid
registers and the ready logic all sit beside the pins. Left free, the placer
put the mesh port next to the payload buffer that feeds it, 240 um from its
pins.

Every standard cell keeps one site free on each side. Without that the
queues and realigners packed the centre of the band to the placement
density and the router could not fill it.

Port budgets
^^^^^^^^^^^^

==========  =====  =================  ====================================
Ports       Edge   External delay     Reason
==========  =====  =================  ====================================
``acc_*``   west   240 ps in and out  the switch fabric abuts this edge
``mesh_*``  east   340 ps in and out  the uplink MACs sit across a channel
``reg_*``   south  1.8 ns of 4 ns     the register port, on ``mgmt_clk``
==========  =====  =================  ====================================

Every port is registered next to its pin, and the budgets count from the
mean clock arrival at the registers.

Clock tree, power and timing
----------------------------

The clock enters at the south channel and runs a trunk to the die centre,
then a balanced tree to leaf buffers in the channels and the middle band.
Macro clock pins are taken off the register tree.

===============================================  ===========================
Target                                           Value
===============================================  ===========================
clock insertion at every flop and macro pin      380 ps at most
port registers                                   320 to 380 ps
skew over flops and macro clock pins together    60 ps
hold                                             closed at SS and FF in both
                                                 modes
hold buffers                                     under 7% of cell area
SLVT instances                                   at most 35%
static IR drop                                   3% of the supply per rail
===============================================  ===========================

Macro clock pins are scheduled about 30 ps ahead of the flops, inside that
window, because every macro input needs 50 ps of hold at every corner. At FF
the lead shrinks to about 18 ps, so each of the roughly 2,600 macro inputs
driven straight from flops (addresses, enables) needs about two ``HB1xp67``,
about 300 um2 or 2.5% of the cell area. Write data arrives through its own
flops and needs few. ``HB1xp67`` is taken off the kit's don't-use list for
this. ``mgmt_clk`` has its own small tree near the south edge, padded so
that its registers also land between 320 and 380 ps.

The grid has M1 and M2 rails, M5 and M6 straps that cross the macros' M4
supply pins, M7, and M8 and M9 straps on the chip grid's pitch, with the
block's supply pins on M9. Counting 3 mW for each 256x128 and 1.5 mW for
each 128x64 at full load puts the macros at 84 mW + 24 mW = 108 mW. These
are estimates, since the macros are abstract. The static drop is held to 3%
of each rail. In the chip the block's share of the drop adds to the chip
grid's own, so the budget for the block alone is its part of the chip's
limit.

The core carries one strap of each rail every 5.4 um on M5 and every
10.8 um on M6 and M7. The cells reach M5 over 18 nm rails on M1 and M2,
whose drop sets the M5 pitch, and a closer pitch than 5.4 um left global
routing short of tracks across the middle band. Each register file has a
grid of its own, with 0.312 um M5 straps every 2.4 um, M6 every 5.4 um and
M7 every 4.2 um, joined straight to M8, because sign-off counts about
14 mA for each file on 281 um2.

The chip grid's M8 and M9 straps are 1.6 um wide, one of each rail every
5.4 um on both layers, with VSS 2.7 um beside VDD. M8 and M9 are 0.40 ohm a
square and at most 2 um wide, and the block draws about 0.32 W on 0.10 mm2
(sign-off's power on run R51), so the top layers carry a dense mesh rather
than a few wide straps.

The chip feeds the block from its bump array through the M9 straps. The
drop is judged with one VDD bump and one VSS bump in every 86.4 um square,
VSS offset by about half a square in both directions. Each bump has a 16 um
pad that meets the M9 straps of its rail under it, and each crossing of
such a strap with an M8 strap of the same rail under the pad is one feed
point. ``scripts/power_sources.py`` writes the feed points from the grid.

================  =============================  ============================
Rail              x of the bump centres (um)      y of the bump centres (um)
================  =============================  ============================
VDD               8.86, 95.26, 181.66, 268.06,   8.86, 95.26, 181.66, 268.06
                  354.46
VSS               49.36, 135.76, 222.16, 308.56  49.36, 135.76, 222.16
================  =============================  ============================

Cells are LVT first, with SLVT on at most 35% of instances.

Known risks
-----------

Four risks of this design are measured on every routed build by ``make
known-risks``. It reads the final DEF and SPEF at SS and then at FF, each in
a session of its own, finds its paths by query, and fails when a set of
paths comes back empty. The figures below are from run R50, the release run
(commit 926fa70, the layout of run M2), timed by the layout tool with the
functional constraints and the test pins at 0. Every figure on a path that
starts or ends at a macro rests on the typical-only macro view and is an
estimate.

=========================================  ===========================================  ====================
Paths                                      Worst path in R50                            Slack
=========================================  ===========================================  ====================
hold at FF, macro outputs to flops         mesh-to-access payload buffer to its         +158.7 ps (estimate)
                                           realigner's capture register
hold at FF, flops to macro inputs          lane 1 table write data to a client          +10.5 ps (estimate)
                                           macro's write data
setup at SS, client read and key compare   lane 1 client macro 7 to ``stage2_first``    +1.2 ps (estimate)
setup at SS, way select into peer and AP   lane 1 ``stage2_first`` to an AP macro's     +29.8 ps (estimate)
macros                                     address
setup at SS, 256-bit payload hops          mesh-to-access realigner's output queue to   +9.6 ps
                                           the access port, 296 um apart
=========================================  ===========================================  ====================

Hold repair put 6,002 hold buffers (456 um2) into the logic that drives the
macro inputs and 3 behind the macro outputs. They are 1.62% of the cell area
and 44% of the hold buffer area of the block's 14,611 hold buffers
(1,025 um2, 3.64% of the cell area). The table write data comes straight
from flops, with no gate between, and hold repair pads it. The
flop-to-macro side keeps 10.5 ps of hold at FF.

The client read and compare meets at all of its 480 endpoints, with 1.2 ps
in hand, and the way select in cycle 2 with 29.8 ps, so cycle 1 of the lane
pipeline is the nearer to its limit.

The floorplan registers each 256-bit hop at no more than about 150 um, but
R50 does not keep to that. The paths from the realigners' output queues
into the egress ports run 232 to 296 um and keep 9.6 to 45.4 ps, and the
one into the access port's data register keeps 9.6 ps, the least of the
hops.

The grant-to-result latency and the payload buffers' depth are not layout
figures. The report reads the latency from the assertion in the result merge
and from the Lane pipeline section, and the depth from the package's buffer
address width and from the Memories section, and it fails if the RTL and
this page disagree. Both agree on R50's sources.
