Whimbrel-MTF integration notes
==============================

The chip holds four copies of ``mtf``, one for each mesh uplink. Each copy is
a hardened block with its own GDS, LEF, Liberty views at the slow, typical
and fast corners, netlist, SPEF and SDC, all built by ``make handoff``.

Hand-off views
--------------

``make handoff`` collects the views of one run in ``build/mtf/handoff/``.
``MANIFEST.txt`` there names the run, the commit that wrote each file and
its SHA-256 sum. Give the run's name as ``RUN`` and the commit of its flow as
``RUN_COMMIT``.

==========================  ==================================================
File                        Contents
==========================  ==================================================
``mtf.gds``                 layout with fill and the cells' layouts merged
``mtf.lef``                 abstract, with M1 to M7 blocked over the block, M8
                            blocked under the block's supply straps, the
                            signal pins on M4 to M7 and the supply pins on M9
``mtf_slow.lib``            timing model at SS, 0.63 V, 100 C
``mtf_typical.lib``         timing model at TT, 0.70 V, 25 C
``mtf_fast.lib``            timing model at FF, 0.77 V, 0 C
``mtf.v``                   routed netlist
``mtf_slow.spef``           parasitics for the slow corner
``mtf_fast.spef``           parasitics for the fast corner
``mtf_func.sdc``            constraints of the ``func`` mode
``mtf_shift.sdc``           constraints of the ``shift`` mode
``mtf_clock_report.txt``    clock insertion of every flop and macro clock pin
                            at SS and FF, with skew and the port register
                            window against their targets
==========================  ==================================================

Each timing model is written in a session of its own corner, from the
``func`` constraints without the ports' driving cells, so your own drivers
and wires count in full. The macros have a typical view only, so every
model's figures through them are estimates. ASAP7 has one set of extraction
rules, so both SPEF files hold the same values, and the typical model uses
them too. The SDC files hold the port budgets against a reference pin inside
the block, as the block's final timing read them.

Each model carries the block's own clock tree as clock tree path arcs on its
clock pins (282 to 392 ps on ``clk`` at SS). Time the block on propagated
clocks, because on an ideal clock the timer counts those arcs against you,
and every setup slack through the model then reads 282 ps short. Clock the
neighbours' port registers at the block's mean insertion, which the clock
report gives, because the port budgets count from there.

``make check-views`` reads the folder as you would. Under a top that holds
only the block, the abstract and each model time three inputs at SS and FF,
and each setup and hold slack must lie within 2 ps of the same path in the
flat block (the routed netlist with its parasitics). It also finds every pin
rectangle of the abstract as a pin shape on the same layer and place in the
GDS, and every M8 and M9 shape of the GDS under the abstract's obstructions
or pins. Both sides are timed without the ports' driving cells, as the
models are written, so the slacks are not the block's sign-off figures. On
run R33 it gave:

===================  =====  ==========  ==========  ==========  ==========
Input                Check  Flat, SS    Model, SS   Flat, FF    Model, FF
===================  =====  ==========  ==========  ==========  ==========
``acc_in_tdata[0]``  setup  205.58 ps   205.58 ps   302.85 ps   302.85 ps
``acc_in_tdata[0]``  hold   61.73 ps    61.73 ps    19.12 ps    19.12 ps
``mesh_out_tready``  setup  -35.66 ps   -35.66 ps   118.02 ps   118.02 ps
``mesh_out_tready``  hold   86.44 ps    86.43 ps    39.36 ps    39.36 ps
``reg_wdata[0]``     setup  1909.74 ps  1909.74 ps  2041.71 ps  2041.71 ps
``reg_wdata[0]``     hold   117.30 ps   117.31 ps   48.06 ps    48.06 ps
===================  =====  ==========  ==========  ==========  ==========

All 1,562 pin rectangles of the abstract are pin shapes of the GDS, none is
left over, and none of the 8,704 M8 and 7,116 M9 shapes lies outside the
abstract. The typical model is not checked, because the flow has no
typical timing of the flat block to check it against.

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
