Whimbrel-MTF integration notes
==============================

The chip holds four copies of ``mtf``, one for each mesh uplink. Each copy is
a hardened block with its own GDS, LEF, Liberty views at the slow, typical
and fast corners, netlist, SPEF and SDC, all built by ``make handoff``.

Placing the block
-----------------

The block is landscape at 1.3:1. The access ports are on the west edge,
where the switch fabric abuts, and the mesh ports on the east edge, toward
the uplink MACs across the channel. The clocks, resets, register port and
test pins enter on the south edge, in the channel of the south macro band.
Signals use M1 to M7 inside the block. Route over it on M8 and M9 only.

The block's supply pins are on M9, on the chip grid's pitch. Join the chip
grid to them strap by strap. The block's static drop budget is its share of
the chip's limit, because the drop across the chip grid adds to the block's
own.

Clocks and resets
-----------------

Drive ``clk`` at 680 ps and ``mgmt_clk`` at 4 ns, with no phase relation
between them. The block's tree puts every flop and macro clock pin between
320 and 380 ps after its clock pin, with the port registers in the same
window. Balance the neighbours to the same insertion, because the port
budgets (240 ps on the access side, 340 ps on the mesh side) count from the
mean arrival at the port registers.

``rst_n`` and ``mgmt_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. Hold each low for at least 8 cycles of its
own clock. After ``rst_n`` rises, wait for ``STATUS.core_ready`` before you
write the tables, or let the register port hold the request, which it does.

Test
----

In ``shift`` drive ``test_mode`` and ``scan_en`` to 1 and both clocks at 200
MHz, in phase. The 24 chains run from ``scan_in[i]`` to ``scan_out[i]`` and
are balanced within one flop. ``test_mode`` bypasses the reset synchronizers,
so that the reset pins control the resets directly while testing.

Neighbours
----------

After each core reset the block sends one abort beat on ``acc_out`` and on
``mesh_out`` (interface guide, Resets). The fabric and the uplink MAC must
drop that beat together with any frame that they have open. Both must also
drop a frame whose last beat has ``tuser`` bit 31 set. The fabric must put
the client's VLAN, not the outer frame's, in ``acc_in_tuser`` for CAPWAP
frames from an AP.
