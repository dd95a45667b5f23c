First clock tree and routing
============================

The stages after placement were first run on an earlier netlist of the same
ports and macros (88,500 cells, 14,400 flops), then on the full netlist of run
P5 (100,234 cells, 38,385 registers, about 1,300 clock gates). Both runs used
the scripts of commit 2a05fb6 in a scratch folder,
with 8 threads.

Earlier netlist, routed
-----------------------

The chain ran to a filled, routed database, a GDS and the timing views.

=========================================  ====================  ===========
Figure                                     Result                Target
=========================================  ====================  ===========
clk insertion, flops (routed SPEF, SS)     319.0 to 359.1 ps     380 ps
port registers                             328.1 to 349.0 ps     320 to 380
macro clock pins                           305.7 to 328.4 ps     about 30 ps ahead
skew, flops and macro pins (SS / FF)       53.4 / 48.6 ps        60 ps
mgmt_clk port registers                    333.5 to 335.6 ps     320 to 380
setup, global route then final (SS)        -87 then -67.5 ps     0
hold, final (FF)                           +13.3 ps              0
router markers after the ECO               534                   0
hold buffers, SLVT, utilization            3.6%, 21.5%, 65.7%    7%, 35%
=========================================  ====================  ===========

The worst setup paths ran from a lane's way hit into its result, which that
netlist's lane has since shortened. Nearly all router markers sat at the pin
edges of three register files (``u_counters.g_tx[0]``,
``u_buffers.g_a2m[3]``, ``g_m2a[0]``), where the M5 straps of the grid and
their vias land within 1.2 um of the M4 pins.

Full netlist
------------

The tree met its targets by the builder's own estimate (registers 332 to 358
ps, macros 307 to 315 ps, ``mgmt_clk`` 337 to 349 ps), but only with SLVT
clock buffers. Hold repair then put in 26,383 ``HB1xp67``, 14,611 of them on
scan SI pins, which is 7.51% of cell area against 7%. Global routing stopped::

    GRT-0116  43% of the die over capacity, 246% at (126.5, 132) um

With a flat 0.3 layer adjustment 36% was still over capacity, so the layer
settings are not the cause. The middle band is 104 um high between the macro
bands and holds nearly all 22,000 um2 of cells, 38,000 of them flops, with the
256-bit datapaths crossing it, so its local density after the tree and hold
buffers is near 80%.

Not done
--------

The full netlist has not been routed, so no sign-off run was made on a
routed layout. The next changes are: fewer flops in the middle band (the
payload paths copy each 96-byte template from the result queue into their
own job slots, about 4,000 flops that a read from the queue head would
save), chains restitched in clock-leaf order after the tree to cut the SI
hold buffers, and the grid kept clear of the register file pin edges.
