Middle-band congestion
======================

Global routing of the full netlist (run P6, 104,450 cells) overflowed in
the middle band. These runs placed the same netlist in scratch folders, four
threads each, and judged each idea by a global route with the flow's layer
adjustments (M2 0.50, M3 0.35, M4 to M7 0.15).

Cause
-----

The register files stood centred in the middle band, 33.6 um high, from
x = 45 to 322 um. Over them only M5 to M7 are free, so every horizontal
route at their height had M6 alone, and the band was split into two strips
of about 36 um. The heaviest congestion sat on the register files::

    GRT-9011  Tightest area (123.1, 132.2) (125.4, 134.5) um: 287% of what
              detailed routing can fill

The result queues (12,188 flops) and the realigners (10,129 flops) fill the
centre of the band between them. The placer's own routing estimate saw only
1.34 times its target in the worst 1%, because it had not been given the
router's layer adjustments.

Trials
------

==============================================  ==================  ======  ============
Placement                                       gcell edges short   Peak    Placed WNS
==============================================  ==================  ======  ============
P6 as committed                                 70,095              287%    +17.5 ps
target density 0.60, 0.50, 0.42                 57,240 to 24,118    255%    -82 to -113
layer adjustments given to the placer           70,650              273%    +16.2
register files at the band edges (E)            3,297               181%    -7.7
E, stronger swelling of congested cells         3,003               232%    -32.1
E, flops of queues and realigners padded        3,300               180%    -11.6
E, every cell padded one site each side         38                  148%    -45.1
E, padded, density 0.60                         27                  147%    -73.9
==============================================  ==================  ======  ============

Standing the register-file pairs against the south and north edges of the
band in turn keeps M2 to M4 over its full height between them. Padding every
cell by one site spreads the queues and realigners enough for the router.
Lower density alone spread the whole band and cost 80 to 110 ps of setup
without curing the centre.

The flow takes the fourth-last row (register files at the edges, one site of
padding, the adjustments given to the placer) with port buffers of BUFx4 in
place of the hold cell. With the same netlist that placed at +6.2 ps; the
netlist of the clock-gate changes in run 006 placed at +12.2 ps.
