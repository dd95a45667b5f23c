018: a clock ECO on the routed design
=====================================

Runs K1 to K12 and R47. Run R46's clock report failed at SS: 138 clk
registers above the 380 ps cap, at most 390.9 ps, and 64.2 ps of skew
between 326.7 ps (a macro clock pin) and 390.9 ps. Release 1.0 (R45) had
met both with the same tree builder; R46's new grid moved the placement and
the sinks with it.

Where the late sinks hang
-------------------------

R46's final layout was read with its extracted parasitics at SS, and the
clock path of each leaf net whose latest register lay above the cap was
walked back to the port. Of the 138 late registers, 49 sat in the
mesh-to-access result queue, 36 in the two lanes, 25 in the mesh-to-access
realigner, 8 in the arbiter, 6 in the mesh-to-access head FIFO, 7 in the
mesh parser and 7 in the counters and the access parser's FIFO. Of the
twenty latest leaf nets, sixteen are driven by a copy of a clock gate that
the builder had hung on a leaf buffer, and four by a gate's own leaf buffer
below such a copy, so a gate's delay comes after a leaf buffer's::

    g_lane[1].u_lane.u_stage5_gate.u_icg_split59  ICGx1   fo3   in 357.5  out 390.5
    clkbuf_leaf_1021_clk_trunk53660               BUFx4f  fo4   in 324.4  out 355.7
    clkbuf_leaf_579_clk_trunk53660                BUFx12f fo5   in 294.4  out 322.6
    clkbuf_8_35__f_clk_trunk53660                 BUFx12f fo5   in 248.0  out 271.4

The gate's own 33 ps came on top of a leaf buffer whose output arrived at
the registers' mean (355.5 ps). The tree stage's placement estimate had put
the latest register at 357.1 ps.

What was tried (scratch runs on R46's routed layout)
----------------------------------------------------

Each run started from R46's route stage (the same DEF as R46's, by
SHA-256) and ran the new stage, ``flow/clock_eco.tcl``, at 7 or 8 threads.
Figures are the clock pins of both clocks at SS on the stage's own
extraction, before the timing ECO; "above" counts pins above 374 ps, the
stage's aim.

====  ===========================================================  ===============  =====
Run   Change                                                       Pins (ps)        Above
====  ===========================================================  ===============  =====
R46   route stage, before any change                               326.9 to 390.1   774
K1    each late branch's head moved one level up, all kept (93)    326.9 to 412.1   1,238
K2    such moves judged one by one on the routed wires, one a      326.9 to 387.7   732
      net, taken back where the net's other branches came later
      (14 of 52 kept)
K3    sizes: the leaf's driver and the cell above it, 2 rounds     326.9 to 383.9   323
K4    sizes: three cells up, 3 rounds                              326.9 to 384.0   255
K5    K4, then buffer levels taken out where judged better (1 of   326.9 to 387.5   213
      9 kept), then sizes again
K6    sizes: seven cells up, 3 rounds, then the trunk's buffers    325.4 to 379.8   198
K7    K6, with the timing ECO's price of speed raised to 10        as K6            as K6
K8    K6, then the paths of the latest sinks trimmed, 4 rounds     325.4 to 379.8   128
K9    K8, then the trunk's repeater moved down the channel         325.4 to 381.3   n/a
K10   K8, then the latest branch lifted in trials (1 kept)         325.4 to 379.3   121
K11   K10, and a clock trim stage after the timing ECO             325.4 to 379.3   121
K12   K11, each size the least that brings its sink under the      325.4 to 374.3   12
      aim (4 lifts kept)
====  ===========================================================  ===============  =====

* Moving a late branch onto the net one level up (K1, K2) hangs more load
  on that net, and its other branches came later by more than the moved
  one gained: in K1 five gate copies landed on one BUFx4f, whose output
  went from 298 to 363 ps. Judged one by one (K2), 14 of 52 moves stayed.
* Taking out a buffer level (K5) did the same on the level above: the
  other branches of ``clkbuf_leaf_576`` came 28.6 ps later for a branch
  that gained 5 ps.
* Sizes alone left the latest sinks at 384 ps (K3, K4) behind
  ``clkbuf_leaf_1019``, a BUFx12f with three gates under another leaf
  buffer whose input slew is 79 ps at the end of a 50 um net. Trying seven
  cells up each late leaf's path (K6) brought them to 379.8 ps; the larger
  cells near the level-8 buffers are what moved them. On the way, a try
  with five cells up reached 380.5 ps, but its trunk step had sized a pad
  of the macro branch by mistake; with the register trunk it read
  381.9 ps.
* The trunk's buffers move the whole register tree only in steps of
  several ps; the one useful size was a smaller first buffer at the port
  (0.4 ps). Moving the trunk's repeater down the 86 um channel (K9, at
  0.75, 0.5 and 0.3 of the way) made the tree later (381.0, 381.7 and
  384.7 ps), and routed back at the mouth it read 381.3 ps, not 379.8 ps.
  So the stage takes a change back with the router's trials, which keep
  the old wires, and the repeater stays at the mouth.
* K6 met the clock report at the final stage (379.8 ps, skew 54.6 ps); K8
  read 380.3 ps there, 5 sinks over the cap, because the timing ECO behind
  the clock ECO resizes registers and moves the clocks of late registers.
  The clock trim stage after the timing ECO (K11) repeats the trims and
  the lift on the repaired design: 378.8 ps at the final stage, skew
  53.6 ps, with 3 ps of setup lost to the trims and hold repaired after
  them (3.0 ps before, 10.1 ps after).
* Up to K11 each size was the one that brought the branch earliest, which
  took many registers far below the aim. K12 takes the least size that
  brings the branch under the aim, and the other branches then had room
  for four lifts (``clkbuf_leaf_1019`` and ``clkbuf_8_35`` each one level
  up, and two gates one level up). The latest pin came to 374.3 ps, and
  the trim stage found nothing to do.

K12 at the final stage (the clock report on the final DEF with the
extracted parasitics of each corner; K12's scripts differ from commit
da2ffc0 only in comments and log words, and run R47 of that commit wrote
the same final DEF)::

    slow     ok   clk insertion 374.5 ps at most, 0 sinks above the cap (cap 380)
    slow     ok   clk port registers 329.5 to 371.1 ps (window 320 to 380)
    slow     ok   clk skew over registers and macro clock pins 49.1 ps (limit 60)

Setup
-----

The timing ECO repairs behind the clock ECO. Flow figures at SS after the
timing ECO, with test_mode free as the flow leaves it (sign-off holds it
at 0 in the function mode, so its paths into gate enables count here and
not there):

====  ==============  ===========
Run   Worst (ps)      Total (ns)
====  ==============  ===========
R46   -43.7           -8.18
K6    -52.8           -9.52
K7    -54.5           -4.64
K8    -50.1           -5.01
K11   -50.9 (-53.8    -10.43
      after trims)
K12   -49.1           -10.51
====  ==============  ===========

Sizing the late branches brings their registers' clocks earlier, which
takes setup from the paths that end there; the least-gain sizes of K12 cost
least. The worst path is still the mesh-to-access realigner's FIFO read
pointer into a clock gate's enable (-49.1 ps, the gate's clock 79.9 ps
ahead of the pointer's), then the arbiter's head register into a client
macro's address (-43.8 ps). Raising the repair's price of speed (K7) moved
the total but not the worst, and the flow keeps the default.

R47: make signoff with the clock stages
---------------------------------------

R47 is ``make signoff RUN=R47`` on commit da2ffc0, whose flow carries the
clock ECO and clock trim stages. It ran in a worktree of that commit whose
build folder held R46's stages up to the route stage; their inputs have the
same SHA-256 sums in both commits, so the rebuild began at the clock ECO
stage (8 threads). Its final DEF has the same SHA-256 as K12's. The whole
sign-off and the project's own checks took 2 hours 2 minutes.

==============================  ======================  ======================
Figure                          R46                     R47
==============================  ======================  ======================
sign-off setup at SS, TT, FF    -38.3, +67.2, +90.9 ps  -42.7, +70.5, +96.5 ps
setup ends missed at SS         312 (-3.37 ns)          324 (-3.49 ns)
sign-off hold, worst            +2.4 ps (func, FF)      +1.7 ps (func, FF)
sign-off drop, VDD and VSS      3.45%, 3.86%            3.45%, 3.86%
power (sign-off, TT, workload)  433.6 mW                434.2 mW
clock insertion at SS           326.7 to 390.9 ps       325.3 to 374.5 ps
clk skew at SS and FF           64.2, 42.4 ps           49.1, 38.9 ps
port registers at SS            329.9 to 372.3 ps       329.5 to 371.1 ps
hold buffers, SLVT              4.60%, 20.54%           4.59%, 20.53%
utilization of the core         72.4%                   72.4%
==============================  ======================  ======================

The sign-off command ends ``SIGNOFF OPEN`` with 26 checks passed and ir and
slack open, as on R46 (``018-sign-off-report-excerpt-r47.txt``). The worst
setup path is the mesh-to-access realigner's FIFO read pointer into the
enable of ``clockgate$_353_split1``, a gate that synthesis inferred for the
realigner's ``previous`` register and whose clock leads the pointer's by
about 80 ps; next come the arbiter's head register into the client macros'
addresses. ``make signoff`` ends with 7 of its 8 checks passed, the sign-off
command open: the clock report, cell shares, utilization, scan shift,
equivalence and four-state reset check pass
(``018-make-signoff-excerpt-r47.txt``). ``make handoff RUN=R47
RUN_COMMIT=da2ffc0`` and ``make check-views`` pass: the abstract's six port
slacks equal the flat block's within 0.01 ps at SS and FF, and all 1,562
pin rectangles of the LEF are in the GDS. ``make known-risks`` reads the
worst payload hop at -0.8 ps (the mesh-to-access realigner's queue into the
access port, 282.9 um) and 4.59% of hold buffers
(``018-known-risks-excerpt-r47.txt``).

R47 meets the clock report that R46 missed, and it is better than release
1.0 (R45) on every sign-off figure but the hold margin, which is met on
both (+1.7 ps against +7.0 ps). It becomes release 1.1.
