Whimbrel-MTF design review
==========================

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second
reading of the plan and the requirements added cases 22 to 25. The table
keeps each failing case, its severity, the fix, and the test or run that
covers it. Bench runs are named as ``+test=NAME`` of the top-level
testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 1
     - A 1514-byte frame toward a peer with a 1500-byte MTU was split into
       outer IP fragments, which the receiving block sent on truncated and
       to the host.
     - high
     - The inner IPv4 packet is fragmented before encapsulation, each piece
       a whole inner frame. The outer DF bit is set. Inner DF, IPv6 or
       non-IP frames over the MTU, and arriving outer fragments, go to the
       host.
     - bench run that feeds ``mesh_out`` fragments back into ``mesh_in``
       and reassembles the inner packet against the model
   * - 2
     - A registered way select made grant to result seven cycles, and
       driving the peer address straight from the compare missed setup.
     - high
     - The macro input registers are the stage boundaries: hash to client
       addresses in cycle 0, read, compare and select into flops in cycle 1,
       those flops to the peer and AP addresses in cycle 2. Six cycles.
     - RTL assertion in the result merge that every result arrives six
       cycles after its grant; placed slow-corner timing of the cycle 0 and
       1 paths in runs/
   * - 3
     - A host write in an empty grant cycle met the single port of macros
       that were still reading for earlier grants.
     - medium
     - The write rides the empty slot down the lane and writes each table at
       the slot's own stage.
     - bench run writing entries while lookups of the same and neighbouring
       entries are in flight, checked by the old-or-new rule
   * - 4
     - A table write pending across a core reset ran before the post-reset
       clear, which then erased it.
     - high
     - The core side's request synchronizer is held in reset until the clear
       ends. A request that overlaps a reset can run twice, and the
       specification says so. ``STATUS.core_ready`` is readable on
       ``mgmt_clk``.
     - bench run asserting the core reset in each cycle of a register
       transfer, checking the entry and the acknowledge
   * - 5
     - A synchronous reset closed a clock gate, so the flops behind it were
       never reset.
     - high
     - Every clock gate's enable is forced on while its domain's reset is
       asserted (an enable registered a cycle ahead from the reset's second
       cycle on), and the minimum reset length counts it.
     - four-state simulation from an unknown start with no control output
       unknown after reset
   * - 6
     - A client entry rewritten between the two passes of a recirculated
       frame made pass two find the wrong kind.
     - medium
     - The recirculated frame carries peer entry q, and pass two reads only
       that entry. An invalid q sends the frame to the host with
       ``PASS2_INVALID``.
     - bench run that rewrites the client entry between the passes
   * - 7
     - After a core reset in mid-frame, a parser took a payload beat as a
       head.
     - medium
     - Each parser discards beats up to and including the first ``tlast``
       after reset. An egress frame cut by a reset is followed by an abort
       beat (case 23).
     - bench run resetting the core in mid-frame on both ingresses
   * - 8
     - Host frames from the access side and pass-two misses had no path to
       ``acc_out``, and a merge in grant order could deadlock with the
       recirculation buffer.
     - high
     - The access-to-mesh path has a second output to ``acc_out``, which
       takes whole frames first come with no order between sources.
       Pass-two heads are offered at the first beat. Frames over 2,048 bytes
       go to the host.
     - bench run with long ``acc_out`` back-pressure, recirculation and
       misses together, under a watchdog
   * - 9
     - With two lanes, MOVED traffic filled the recirculation buffer and
       stopped all mesh ingress.
     - medium
     - Access heads are withheld while the recirculation buffer holds more
       than ``RECIRC_THRESHOLD`` beats.
     - bench run with MOVED traffic at full rate while access uplinks fill
       ``mesh_out``
   * - 10
     - The host could not send a frame out of the mesh side.
     - medium
     - Host bypass bit in ``acc_in_tuser``.
     - bench run with bypass frames among forwarded ones
   * - 11
     - An AP-bound frame needed an outer MAC and VLAN that no table held.
     - medium
     - AP entries hold the next-hop MAC and VLAN.
     - bench check of every outer header field of AP-bound frames
   * - 12
     - One peer entry could not hold both the anchor and the foreign
       address of a controller.
     - medium
     - One peer entry for each remote endpoint, and counters for each entry.
     - bench run sending both roles to one controller
   * - 13
     - The key's VLAN had no consistent source, so one client needed two
       entries.
     - medium
     - Access frames take the VLAN from ``acc_in_tuser`` and mesh frames
       from the inner tag, which peer tunnels always carry. Deliveries leave
       without that tag and with the VLAN in ``acc_out_tuser``.
     - bench frames tagged and untagged in each row of the forwarding table
   * - 14
     - The throughput measure could not pass for headers that grow, and
       64-byte frames never needed the second lane.
     - medium
     - For each direction the busier of ingress and egress carries a beat
       every cycle. A second run with short frames and recirculation shows
       two heads in a cycle.
     - workload run printing ``FIGURE beats_per_kcycle``; stress run that
       compares the latency of aligned access and mesh heads with each sent
       alone, which one lane fails
   * - 15
     - Results left the fixed-latency lanes whether or not a payload path
       could take them, and the unit table was over the cell estimate.
     - medium
     - Result queues, with grants only against free entries.
     - first synthesis cell count by unit in runs/
   * - 16
     - The macro clock lead shrinks at FF while macro hold stays 50 ps, so
       flop-to-macro inputs missed hold.
     - high
     - The lead is kept, two ``HB1xp67`` are budgeted on each flop-driven
       macro input, and ``HB1xp67`` is taken off the don't-use list.
     - hold at FF after the tree, and the hold-buffer area script
   * - 17
     - The first outline could not hold two macro bands, their halos and the
       middle band at 62%.
     - medium
     - The outline follows the reconciled cell count, with halos in the
       height budget and a middle band near 90 um.
     - floorplan check in CI
   * - 18
     - No channel in the south band let the clock and register port in.
     - medium
     - A 10 um channel after the fourth pair from the west carries the
       clock, resets and register port.
     - floorplan check of pin sides and channel; clock report
   * - 19
     - A host frame from the access side waits for an ``acc_out`` frame
       boundary and stalls the mesh-bound frames behind it.
     - medium
     - None: a separate queue needs storage that the memory list does not
       have. The wait is one frame at most, and the specification states
       it. The throughput target is for traffic without host frames.
     - bench run with one access miss in ten, reporting the mesh egress
       rate
   * - 20
     - An outer UDP checksum over IPv6 cannot be computed before the payload
       has passed.
     - low
     - The checksum is 0 (RFC 6935), and the outer packet is never
       fragmented (RFC 6936).
     - bench check of the checksum field
   * - 21
     - A MOVED frame's receive count had no sending peer.
     - low
     - Counts are made at egress, and MOVED entries hold the anchor's peer
       entry for the receive count.
     - bench counter reads after mixed traffic against the model
   * - 22
     - The fabric reports the outer VLAN of an AP's CAPWAP frame, so the
       uplink key used the AP's VLAN and missed the client's entry.
     - medium
     - ``acc_in_tuser`` carries the client's VLAN on AP frames, resolved by
       the fabric from the AP and WLAN. The outer tag is only skipped.
     - bench AP frames whose outer tag differs from the tuser VLAN
   * - 23
     - A core reset in mid-frame let the neighbour join the cut output
       frame to the next one, since AXI4-Stream has no start marker.
     - medium
     - After each core reset each egress sends one abort beat (``tlast``,
       ``tuser`` bits 31 and 30) before any frame.
     - bench core reset in mid-frame, checking the abort beat on both
       egresses
   * - 24
     - A mesh ARP frame had no length in an IP header, and a short padded
       IPv4 tunnel frame was taken as a length error.
     - medium
     - Each buffered beat carries a last bit and a byte count, so a host
       frame from the mesh side ends at its own ``tlast``. Extra bytes of a
       mesh tunnel frame are dropped as padding without a mark.
     - bench ARP frame to the host and short padded tunnel frames
   * - 25
     - A reset of one side changed the held register data while its
       handshake was still crossing.
     - medium
     - Held request and response data have no reset and their loads are off
       during reset. After a management reset, a new request waits until
       the core's acknowledge of the old one has fallen.
     - bench resets of either domain in each cycle of a register transfer

Changes after RTL freeze
------------------------

Two changes to the microarchitecture followed the setup misses of runs R31
and R33, and each was read by one reviewer who had no part in it and was
given only the specification and the change. The first registers clock gate
enables a cycle ahead: the realigners hold their two job slots in three
banks, of which the free one opens, and the pass-two head FIFO and the
result queues open the entries that the next cycle can write. The second
gives each egress port two slots and a registered send, so that the sink's
ready reaches a few flops. The second change was withdrawn after its
review. A third change, after run R42, takes the table write data to the
macros unmasked: a clear's op already carries zero data, and the header
lane now loads that zero into its peer and AP data register too, so the
clear flag no longer drives a gate on every write data bit. Its reviewer
found one fault (case 34) and worked the clear sequence, host commands on
the first ready cycle, resets in each cycle of a write and in the clear,
and both new assertions, which fired on lane-level violations. The
reviewers' faults follow, numbered on from the plan's.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - 26
     - A result queue's registered enables waited on the realigner's pop
       decision in the same cycle, so in a trial synthesis the enable of
       the mesh-to-access queue missed by 65.6 ps where the old enable had
       186.6 ps to spare.
     - medium
     - The full test counts only the queued entries and this cycle's
       writes. A pop's credit brings its result six cycles later at the
       earliest, so no write in the next cycle can need the popped entry.
     - RTL assertion that every write finds its entry open;
       ``+test=backpressure``, ``+test=forwarding``, ``+test=stress``
   * - 27
     - The mesh-to-access realigner's slot A became a three-way bank
       multiplexer, whose selects reach about 700 loads each; in a trial
       synthesis with ideal clocks the worst path from slot A fell from
       +25.2 to -81.3 ps.
     - high (trial synthesis)
     - Judged on the layout, where the buffering of the selects is placed:
       see the runs named here.
     - tree stage of run R36, routed timing of run R37
   * - 28
     - The bank gates' enable inputs (mesh-to-access realigner) and the
       pass-two head FIFO's entry enables arrive later than the old
       enables did (-107.4 and -75.1 ps in the trial synthesis), so the
       change gains only if each gate's clock leads by more than 130 and
       180 ps.
     - medium
     - Judged on the layout, where the gates' clocks lead and the enables
       are registers beside the gates.
     - tree stage of run R36, routed timing of run R37
   * - 29
     - A free bank and the head FIFO's free entry are clocked in every
       cycle, also without traffic, where the old gates opened only on a
       load.
     - low
     - Accepted: the power estimate of the sign-off power check counts it.
       A gate that opens only when an offer can arrive next cycle is left
       for later.
     - sign-off power check of the release run
   * - 30
     - In the first cycle of a reset, a registered enable still holds the
       value from before the reset, so its gate is not forced on in that
       cycle.
     - low
     - The specification's clocks and resets section states the one-cycle
       lag, and the 8-cycle minimum reset counts it. No flop behind these
       gates has a reset value.
     - ``+test=core_reset`` at the minimum length from random start
       states; four-state reset check
   * - 31
     - With two slots, every egress output passes a 2:1 multiplexer (and
       ``tvalid`` a gate) after its register, so no output is registered
       next to its pin any more, and an output can glitch after the edge.
     - medium
     - The change is withdrawn, and the ports keep their output and skid
       registers. The ``mesh_out_tready`` misses stay open.
     - run R38 (the port of R33 again)
   * - 32
     - The placement step that pulls each output's register to its pin
       walks through one gate and then buffers only, so it found 334 of the
       mesh port's 642 slot registers and no register at all for 28 pins.
     - medium
     - Withdrawn with the change.
     - run R38
   * - 33
     - The slots' loads doubled the enable fan-out of ``accept`` (642 hold
       multiplexers a port), and two comments still gave the old tready as
       the reason why the ports are kept out of clock gating.
     - low
     - Withdrawn with the change.
     - run R38
   * - 34
     - A host peer or AP write followed in the next slot by a clear: the
       clear now loads zeros into the lane's data register before the
       write's stage 2, so the entry is written with zeros. No assertion
       stated the order. Clears come only after a core reset, which clears
       the slot and stage flags of any write in flight, so the case cannot
       arise in the block.
     - low
     - An assertion (``write_data_held``) rejects a clear in the slot after
       any other table op, beside ``clear_data_held`` for the reverse order,
       and the comment above them gives the reason.
     - bench runs with the assertions on (sign-off bench check); run R44
