Whimbrel-MTF integration notes
==============================

The chip holds four copies of ``mtf``, one for each mesh uplink. Each copy is
a hardened block of 367.20 by 283.77 um (from run R35 on) in the ASAP7 kit, delivered as GDS,
LEF abstract, Liberty models at the slow, typical and fast corners, routed netlist,
SPEF at both corners and SDC, all built by ``make handoff``. The block is
not signed off (see the last section). Figures below name the run that
made them. They come from run R51, the run of release 1.5, which ``make
signoff`` built on commit be69b03.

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
``mtf_func.sdc``            constraints of the ``func`` mode as sign-off
                            reads them, with ``test_mode`` and ``scan_en``
                            held at 0 by case analysis
``mtf_shift.sdc``           constraints of the ``shift`` mode
``mtf_clock_report.txt``    clock insertion of every flop and macro clock pin
                            at SS and FF, with skew and the port register
                            window against their targets
==========================  ==================================================

Each timing model is written in a session of its own corner, from the
``func`` constraints as sign-off reads them (``test_mode`` and ``scan_en``
held at 0) and without the ports' driving cells, so the models have no arcs
on the two test pins and your own drivers and wires count in full. The macros have a typical view only, so every
model's figures through them are estimates. ASAP7 has one set of extraction
rules, so both SPEF files hold the same values, and the typical model uses
them too. The SDC files hold the port budgets against a reference pin inside
the block, as the block's final timing read them.

Each model carries the block's own clock tree as clock tree path arcs on its
clock pins (284 to 401 ps on ``clk`` at SS in R51, over the range of input slew). Time the block on propagated
clocks, because on an ideal clock the timer counts those arcs against you,
and every setup slack through the model then reads about 284 ps short. Clock the
neighbours' port registers at the block's mean insertion, which the clock
report gives, because the port budgets count from there.

``make check-views`` reads the folder as you would. Under a top that holds
only the block, the abstract and each model time three inputs at SS and FF,
and each setup and hold slack must lie within 2 ps of the same path in the
flat block (the routed netlist with its parasitics). It also finds every pin
rectangle of the abstract as a pin shape on the same layer and place in the
GDS, and every M8 and M9 shape of the GDS under the abstract's obstructions
or pins, and that ``mtf_func.sdc`` holds the same inputs as sign-off's
``func`` mode and no model has arcs on them. Both sides are timed in that
mode and without the ports' driving cells, as the models are written, so
the slacks are not the block's sign-off figures. On
run R51 it gave:

===================  =====  ==========  ==========  ==========  ==========
Input                Check  Flat, SS    Model, SS   Flat, FF    Model, FF
===================  =====  ==========  ==========  ==========  ==========
``acc_in_tdata[0]``  setup  159.65 ps   159.66 ps   282.32 ps   282.32 ps
``acc_in_tdata[0]``  hold   110.29 ps   110.28 ps   42.99 ps    42.99 ps
``mesh_out_tready``  setup  18.67 ps    18.67 ps    156.02 ps   156.02 ps
``mesh_out_tready``  hold   27.68 ps    27.68 ps    13.93 ps    13.94 ps
``reg_wdata[0]``     setup  1888.10 ps  1888.10 ps  2024.69 ps  2024.69 ps
``reg_wdata[0]``     hold   128.04 ps   128.04 ps   57.82 ps    57.82 ps
===================  =====  ==========  ==========  ==========  ==========

All 1,562 pin rectangles of the abstract are pin shapes of the GDS, none is
left over, and none of the 10,671 M8 and 7,116 M9 shapes lies outside the
abstract. The typical model is not checked, because the flow has no
typical timing of the flat block to check it against.

Placing the block
-----------------

The block is landscape at 1.3:1. The access ports are on the west edge,
where the switch fabric abuts, and the mesh ports on the east edge, toward
the uplink MACs across the channel. The clocks, resets, register port and
test pins enter on the south edge. Edge pins are on M4 and M6 (west and
east) and on M5 and M7 (south).

The abstract blocks every metal layer over the whole outline, M8 and M9
included, because the block's own grid carries the chip grid's straps on
both. Route chip signals around the block, not over it.

The tables below are generated from the abstract and list each port with
its edge, layers and the span of its pins along the edge.

.. include:: pin_map.rst

Power
-----

The block draws about 0.32 W (319.0 mW by sign-off's power check on R51 at
TT with the workload run's activity, of which the macros draw 243.4 mW at
the power that their Liberty states; an estimate, because the macros are
abstracts with a typical view only). Its supply pins are the M9
straps above, one VDD and one VSS strap every 5.4 um, and its static drop
was judged with the chip feeding them from a bump array. Your bump array
must feed the block in the same way, or better:

* one VDD bump in every 86.4 um square, the first centred on the crossing of
  the first VDD M9 and M8 straps at (8.86, 8.86) um, which gives 20 VDD
  bumps inside the outline;
* one VSS bump offset by about half a square in both directions, on the
  nearest VSS straps, which gives 12 VSS bumps inside the outline;
* a 16 um square pad under each bump that meets every M9 strap of its own
  rail below it.

The bump centres are listed in the specification (Clock tree, power and
timing), and ``scripts/power_sources.py`` derives them from the grid.

The block's budget for static drop is 3% of the supply on each rail,
counted from those pads to the cells. The drop of your package, bumps and
any grid above the pads adds to it, so your own budget is the chip's limit
less the block's 3%. On run R51 sign-off measures 3.29% on VDD and 3.41%
on VSS, worst at macro clock buffers in the channels, so until that is
closed you must plan with the measured figures. Both rest on the macros'
typical-only views and are estimates.

Clocks and resets
-----------------

Drive ``clk`` at 680 ps and ``mgmt_clk`` at 4 ns, with no phase relation
between them. Both are modelled as driven by a ``BUFx8_ASAP7_75t_L`` leaf
buffer of the chip tree, so do not drive them more weakly.

Inside the block every flop and macro clock pin sits at most 380 ps after
its clock pin (373.5 ps at most in R51 at SS, with 53.8 ps of skew), and the
port registers between 320 and 380 ps. ``mtf_clock_report.txt`` in the
hand-off folder lists every sink at SS and FF.
Every port budget counts from the mean clock arrival at the port registers.
Balance each neighbour's port registers to that arrival.

==============  ===================  =================  ==================
Clock           Port registers (ps)  Mean arrival (ps)  Run
==============  ===================  =================  ==================
``clk``         328.5 to 359.4       342.1              R51, SS
``mgmt_clk``    350.9 to 372.0       365.8              R51, SS
==============  ===================  =================  ==================

The external delay of each port group is the part of the period that your
logic may use outside the block, in each direction. The block takes the
rest. The minimum delays are 0, so an input must not change before the
clock edge at the port registers.

==========  =====  ============  ==============  ==============  ================  ==========
Ports       Edge   Clock         External delay  Block's share   Input driver      Output load
==========  =====  ============  ==============  ==============  ================  ==========
``acc_*``   west   ``clk``       240 ps          440 ps          ``BUFx4``         3 fF
``mesh_*``  east   ``clk``       340 ps          340 ps          ``BUFx8``         8 fF
``reg_*``   south  ``mgmt_clk``  1.8 ns          2.2 ns          ``BUFx4``         5 fF
==========  =====  ============  ==============  ==============  ================  ==========

The input driver and output load are the ones the block was timed with.
A weaker driver or a larger load than listed takes time from the block's
share.

``rst_n`` and ``mgmt_rst_n`` are active low and may fall at any time. Each
enters and leaves the block through a three-stage synchronizer in its own
domain. Hold
``rst_n`` low for at least 8 cycles of ``clk`` and ``mgmt_rst_n`` for at
least 8 cycles of ``mgmt_clk``. The block is ready within 300 cycles of
``clk`` after ``rst_n`` rises. Wait for ``STATUS.core_ready`` before you
write the tables, or let the register port hold the request, which it does.
A reset of one domain leaves the other alone (interface guide, Resets).

Neighbours
----------

The fabric and the uplink MAC must follow the stream rules of the
interface guide. Three of them are easy to miss at chip level:

* After each core reset the block sends one abort beat on ``acc_out`` and on
  ``mesh_out``. The receiver must drop that beat together with any frame
  that it has open (Resets).
* A frame whose last beat has ``tuser`` bit 31 set is bad, and the receiver
  must drop it (Egress side band).
* The fabric must fill ``acc_in_tuser`` on the first beat as the guide
  describes, with the client's VLAN rather than the outer frame's for
  CAPWAP frames from an AP, and the reserved bits at 0 (Access ingress side
  band). ``mesh_in_tuser`` is not read.

Each ingress drops the beats up to and including its first ``tlast`` after
a core reset, so a frame that a neighbour had started before the reset is
lost.

Test
----

The block has 24 scan chains, ``scan_in[i]`` to ``scan_out[i]``, of 1,864
or 1,865 flops each in R51's routed netlist. To shift, drive ``test_mode``
and ``scan_en`` to 1 and both clocks at 200 MHz, in phase, from the tester.
In shift every port has 2 ns of the 5 ns period outside the block.
``test_mode`` takes each reset pin straight to its reset, past its
synchronizer, so drive ``rst_n`` and ``mgmt_rst_n`` from the tester as you
drive the other inputs. ``mtf_shift.sdc`` times them as inputs of ``clk``
and ``mgmt_clk`` with the same 2 ns, with setup and hold checked. A chain that passes from ``mgmt_clk``
flops to ``clk`` flops does so through a lockup latch. In functional use
tie ``test_mode`` and ``scan_en`` to 0. The delivered ``mtf_func.sdc``
holds them there, as sign-off does, so its timing is the signed-off timing.

Estimates in the views
----------------------

Every macro in the block is an abstract with a typical view only, which the
timing uses at both corners with a 10% derate. The following rest on that
model and are estimates:

* the Liberty models and every internal slack figure of the block;
* the power figure and the static drop, which take each macro's power from
  its Liberty (4.08 mW for a 256x128, 8.09 mW for a 128x64), at or above the
  3 mW and 1.5 mW that the specification counts at full load.

The LEF, netlist and SPEF do not depend on the macro model. The GDS holds
each macro as an empty cell, because the kit's memories are abstracts, so
the memories' own layouts must be merged in before it is complete.

What is not signed off
----------------------

Sign-off of R51 ends ``SIGNOFF OPEN``: 26 checks pass, and two miss. The
ir check reads a static drop above 3% on both rails, and the electrical
check finds ``mesh_out_tready`` with no port buffer. Each open item stands
in ``signoff/pending``.

=======================================  ==========  ====================================  ======
Item                                     Target      Measured                              Run
=======================================  ==========  ====================================  ======
static IR drop, VDD and VSS              3%          3.29% and 3.41% (estimates)           R51
buffer at every input port               sign-off    none at ``mesh_out_tready``           R51
=======================================  ==========  ====================================  ======

Setup is met at SS (+1.6 ps), TT (+52.0 ps) and FF (+66.9 ps), and hold at
every corner in both modes (worst +5.1 ps at FF, R51). Both leave little
room where the chip's flat timing reads a block a few ps worse than the
block alone, so time setup and hold flat at the chip. ``mesh_out_tready``
drives a logic gate and a buffer inside the block directly, so its input
capacitance and delay are those of its first logic, as the Liberty models
state. Every flop and macro clock pin lies under the insertion cap, and the
port registers lie inside their window. The known risks of the design,
measured on R50, are in the specification (Known risks).
