Throughput of 64-byte mesh frames
=================================

The stress run sends 64-byte mesh tunnel frames (EtherIP over IPv4 with a
28-byte inner frame, one-beat deliveries) back to back with both egresses
ready. It measured::

    stress: 64-byte frames toward the access side carry 750 beats per 1000 cycles

Three frames were taken back to back, then ``mesh_in_tready`` fell for two
cycles. Frames of 65 bytes and up reached 1,000, and so did the workload run,
whose mesh frames are all 100 bytes or more. A deeper result queue alone (6
entries in place of 4) left the figure at 750.

Cause
-----

The mesh-to-access realigner can fetch only a job in its two slots or the
result queue's head, so job j+3 appears only once job j has finished. From
there it took a cycle in the pending register, two read cycles, three
cycles of read latency and the send from the previous-beat register: eight
cycles for three two-beat frames. The arbiter's credits, the head FIFO and
the ingress ready only passed the stall on.

Fix
---

A fetched job now goes straight into the current register when both read
registers are free, and the last beat that a job needs is sent in the cycle
it leaves the read FIFO. These two alone gave 923. The result queues go from
4 to 6 entries, because at 923 the credit loop had no slack left for a late
pop. Together they give 1,000.

==========================  ============  ==========  ===========  =========
RTL                         stress 64 B   Cells       Registers    WNS (ps)
==========================  ============  ==========  ===========  =========
before (run P5)             750           100,234     38,385       +12.8
after (run P6)              1000          104,450     42,445       +17.5
==========================  ============  ==========  ===========  =========

The outline follows the cell area at 62%, so the core grew from 358.6 by
276.2 um to 362.8 by 279.2 um, and the floorplan check passed again (67.0%
placed, 24 chains of 1,768 to 1,769 flops). Equivalence of the placed netlist
to the RTL, the scan shift through all chains and the four-state reset check
passed on P6, and the testbench's eleven runs passed in both simulators.

The two extra entries in each queue cost about 4,200 flops in the middle band,
which adds to the congestion that stopped global routing (run R2). 
