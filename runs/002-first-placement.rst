First placements at full size
=============================

The full netlist (99,062 cells, 44 macros) was taken through floorplan, grid,
scan swap, global placement, stitching, repair and detailed placement
(``make place``, 8 threads, about 1.5 minutes). Slack is at the slow corner
with ideal clocks and placement parasitics. Each row is one run, in order.

====  =========================================  ==========  =========  ============
Run   Change                                     WNS (ps)    TNS (ps)   Failing ends
====  =========================================  ==========  =========  ============
P1    first placement (commit 1e36b47)           -12.3       -27        n/a
P2    inferred clock gates joined to scan_en     -55.9       -2,562     137
P3    stream port registers moved to their pins  -46.2       -1,649     about 100
P4    stream pins kept on the middle band        -13.8       -80        15
P5    lane and fragmenter paths shortened        +12.8       0          0
====  =========================================  ==========  =========  ============

P1 passed timing but its netlist could not shift: synthesis had tied the
test enable of its 823 inferred clock gates low, and the scan shift
simulation found 7,776 of 9,216 shifted bits unknown. The scan swap stage
now joins those pins to ``scan_en``. P2 changed the placement enough to show
the paths that P1 had hidden.

P2's failing ends fell into three groups: 52 ``mesh_out`` outputs against the
340 ps budget, lane paths from the AP and peer macros into the packet length
and into the partial checksum, and the fragmenter's piece arithmetic. A
``mesh_out`` path read::

    u_egress.u_mesh_port.tdata[221]/QN   99.6 ps
    five INVx2 repeaters                 246.5 ps
    output BUFx2                         352.8 ps   required 320.0   slack -32.8

The register sat at x = 225 um, the pin at the east edge (x = 362 um) and
y = 275 um, beside the north macro band. Two causes were fixed. The placer had
left each port register halfway to its fan-in, so global placement now moves
the stream port registers, with the inverter that each QN-only scan flop
needs, to their pins (P3). The pins themselves were spread over the whole
edge, and a pin beside a macro band kept its register tens of microns away,
so the stream pins now lie on the middle band's span (P4).

The lane and fragmenter paths were then shortened in the RTL (commit 4496246).
The lane now computes the four candidate packet lengths a cycle ahead, so the
late entry flags from the macros only select one, and splits the outer
checksum sum between cycles 3 and 4. The fragmenter copies the result fields
that it needs while idle. P4 ran on RTL in which that work had begun, and its
13 failing ends lay in the new ``stage4_header_sum``. P5, on the finished RTL
(100,234 cells, 38,385 registers), met setup with 12.8 ps to spare. The
floorplan check passed on every run (62.0% starting utilization, and on P5 a
core of 358.6 by 276.2 um, 66.7% placed, 24 chains of 1,599 to 1,600 flops,
one lockup latch). ``signoff run --early`` on P1's DEF gave SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing.
