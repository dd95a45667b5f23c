019: layout effort and the delay cells on late paths
====================================================

Runs H1 to H11 and R48. Run R47 (release 1.1) ended with setup at SS
-42.7 ps on 324 endpoints by sign-off. The flow's own timing after the timing
ECO put the worst end at -49.1 ps with 89 registers that miss, in six
classes: the mesh-to-access realigner's FIFO pointer into its queue and gate
enables, the arbiter's head register from the access parser's FIFO, the
lanes' client macro addresses, the egress ports' data, the fragmenter's
checksum and the lanes' stage 4 and 5 sums.

Where the time goes on R47
--------------------------

The layout tool's failing-path table (``write_failing_paths``) on R47's
final layout, extracted at SS, splits each register's worst path into
clock skew, logic, buffers and wire:

=====================================  ======  =====  =====  ======  =====  ========
Register (end)                         Slack   Skew   Logic  Buffer  Wire   Distance
=====================================  ======  =====  =====  ======  =====  ========
gate of the m2a realigner's previous   -49.1   -79.9  249.3  150.7   75.7   112 um
client macro address, lane 0           -43.8   -58.5  181.6  196.6   128.4  169 um
m2a realigner queue data               -43.7   -50.2  178.9  242.7   141.6  192 um
arbiter head, lane 0                   -43.5   -36.0  121.6  261.2   184.1  196 um
=====================================  ======  =====  =====  ======  =====  ========

Every worst path spends more in buffers and wire than in logic, and loses
36 to 80 ps to skew. The timing ECO on the routed design could not buy that
back: its rounds changed a few dozen cells each ("the wires are crowded"),
and the same ECO at the tool's high effort (H5) ended at the same -49.1 ps,
with a raised price of speed (H6, ``-area_per_period 10``) at -50.1 ps.
Skew spent on the data paths by the tool's clock repair on the routed tree
(H7, 40 ps of useful skew, skew held to 55 ps) gained 3.1 ps of setup and
cost hold (-0.7 ps), and was taken back; judged by total slack (H8) it
read -75.2 ps and was taken back too. So the routed layout had little left
to give, and the runs below change the stages before it.

Layout effort (H1 to H3, H9)
----------------------------

Each run rebuilt the layout from the floorplan with R47's netlist (the
synthesis stage unchanged) at 8 threads, H2 and H3 at 7 and 6. Flow figures
at SS, worst setup slack in ps and total in ns; "route" is the route stage's own
report, "ECO" the failing-path table after the timing ECO without the
paths from test_mode, which sign-off holds at 0:

===========================  ===============  ===============  =============  ========  ===============
Run                          Placement        Tree             Global route   Route     ECO (registers)
===========================  ===============  ===============  =============  ========  ===============
R47 (normal effort)          -30.7 / -0.2     -47.6 / -3.1     -346.1         -137.2    -49.1 (89)
H1 high effort               +6.5 / 0         +3.1 / 0         -252.7         -315.7    -45.5 (31)
H2 high, price of speed 10   -108.1 / -13.5   stopped          n/a            n/a       n/a
H3 top effort                +6.5 / 0         -0.5 / -0.0      -353.9         -237.7    -63.2 (125)
===========================  ===============  ===============  =============  ========  ===============

* At high effort the repair goes on past the first near misses and the
  placer runs again on new logic. The same netlist met setup after
  placement and after the tree, where R47's placement missed by 30.7 and
  47.6 ps. The repair rebuilt 948 cones of logic; the equivalence check of
  H1's route stage passed in 24 s.
* The route stage reads worse in H1 than in R47 (-315.7 against
  -137.2 ps), but on the extracted wires for timing H1's route stage read
  -128.9 ps with -2.53 ns in all, R47's -95.5 ps with -11.0 ns: a few
  paths from the lanes' macro outputs behind long unbuffered wires (441 ps
  of wire to ``stage4_entry``) set the worst, and the timing ECO buffers
  them. H1's detailed route took 218 s, R47's 1,206 s.
* After the timing ECO, H1 left 31 registers that miss against R47's 89,
  and -0.99 ns in all at the final stage against -10.5 ns.
* A price of speed of 10 (H2) spent area at placement and lost 108 ps
  there; it was stopped. The top effort (H3) followed H1 up to the tree
  and ended 18 ps worse after the timing ECO.
* 30 ps of useful skew for the tree builder (H9, on H1's placement) gave
  the same tree stage, by SHA-256 of its DEF: with setup met after
  placement, the builder found no path to spend it on.

The flow sets high effort in every stage (``set_layout_effort``, through
``tools/layout.tcl``).

Delay cells on late paths (H4)
------------------------------

H1's worst end after the timing ECO was a lane 1 client macro's write data
(-49.0 ps at the final stage), behind five delay cells::

    u_arbiter.g_lane[1].table_stored[48]/QN   SDFHx1    433.0
    hold133249/Y                              BUFx2     473.6
    hold133250 .. hold133253                  HB1xp67   686.0
    hold133254/Y                              BUFx4     742.6
    rebuffer3390, rebuffer3389                           870.1
    g_lane[1].u_lane.g_client[0].u_ram.u_macro/wd_in[48] 945.3  (required 896.3)

The cells date from the hold repair behind the tree, on placement
estimates, and stand where the register's net splits towards six client
macros, so every macro pays for the one that needed them. The neighbouring
bit ``table_stored[103]`` reaches the same macro with no delay cell and
48.1 ps of hold slack at FF.

The timing ECO now first takes the delay cells off the paths that miss
setup on the extracted wires (``drop_late_delay_cells`` in
``flow/eco.tcl``), routes their nets again, and then repairs as before,
hold included. On H1's clock ECO stage (H4) it took 76 cells off 187 late
ends (hold -75.6 ps without them), and the repair brought hold back to
+10.1 ps and left 16 registers that miss, with a worst end of -33.2 ps
against H1's 31 and -45.5 ps. The shift ECO behind it puts some delay
cells back on the write data (-9.0 ps at the final stage), within the
other paths' slack.

R48: make signoff on the new flow
---------------------------------

R48 is ``make signoff RUN=R48`` on commit f24722e, which carries both
changes. Its build rebuilt every stage from the floorplan at 8 threads
(synthesis reused, same inputs); up to the clock ECO stage each stage's
DEF equals H1's by SHA-256, and the timing ECO reads the same figures as
H4 (76 cells off 187 ends, -47.9 ps with test_mode's paths, hold
+10.1 ps), though its DEF differs, since it takes the cells out in another
order. Flow figures at the final stage: worst end -33.2 ps on 18 registers
without test_mode's paths, -49.2 ps and -0.69 ns in all with them. The
whole sign-off and the project's own checks took 1 hour 52 minutes.

==============================  ======================  ======================
Figure                          R47                     R48
==============================  ======================  ======================
sign-off setup at SS, TT, FF    -42.7, +70.5, +96.5 ps  -26.7, +31.6, +41.0 ps
setup ends missed at SS         324 (-3.49 ns)          28 (-0.32 ns)
sign-off hold, worst            +1.7 ps (func, FF)      +3.6 ps (func, FF)
sign-off drop, VDD and VSS      3.45%, 3.86%            3.33%, 3.61%
power (sign-off, TT, workload)  434.2 mW                432.3 mW
cell area, wire length          29,323 um2, 3.40 m      28,770 um2, 3.32 m
clock insertion at SS           325.3 to 374.5 ps       317.4 to 374.2 ps
clk skew at SS and FF           49.1, 38.9 ps           56.8, 41.4 ps
port registers at SS            329.5 to 371.1 ps       338.7 to 365.8 ps
hold buffers, SLVT              4.59%, 20.53%           3.82%, 16.89%
utilization of the core         72.4%                   71.8%
==============================  ======================  ======================

The sign-off command ends ``SIGNOFF OPEN`` with 26 checks passed and ir
and slack open, as on R47 (``019-sign-off-report-excerpt-r48.txt``).
``make signoff`` ends with 7 of its 8 checks passed, the sign-off command
open (``019-make-signoff-excerpt-r48.txt``). ``make handoff RUN=R48
RUN_COMMIT=f24722e`` and ``make check-views`` pass: the abstract's six
port slacks equal the flat block's within 0.01 ps at SS and FF, and all
1,562 pin rectangles of the LEF are in the GDS. ``make known-risks``
reads every risk with slack in hand: client read +25.8 ps, way select
+7.4 ps, the worst payload hop +20.3 ps, hold from a flop into a macro
+11.7 ps, hold buffers 3.82% (``019-known-risks-excerpt-r48.txt``).

The 28 ends that miss at SS, by class:

* four copies of the mesh parser FIFO's entry 3 clock gate, whose enable
  carries the reset from the core reset synchronizer (-26.7 ps). The flow
  leaves test_mode free, and its paths into the same enables read worse
  there (-49.2 ps), so the repair worked on those; sign-off holds test_mode
  at 0 and times the reset's path;
* the mesh-to-access realigner's banks, from the result queue's read
  pointer through the job derivation (-23.4 and -21.8 ps): 19 cells of
  logic, carries and XORs among them, the last an AND2x2 that the flow's
  timing gives 123 ps of slew;
* lane 1's stage 4 header sum from an AP macro's read data (12 ends,
  -18.3 ps), a typical-only view;
* the result queue's read pointers from the realigner's FIFO pointer (8
  ends, -18.2 ps);
* the counters' stage 3 value, the fragmenter's remaining count and one
  inferred gate (-7.1 ps and better).

R48 is better than R47 on every sign-off figure but the skew, which is
within its limit (56.8 against 60 ps), and setup at TT and FF, which stays
met. It becomes release 1.2.

After R48: test_mode held at 0 in the flow (H10)
------------------------------------------------

R48's worst end is a gate enable whose worst path in the flow comes from
test_mode, which the function mode's constraints leave free outside
sign-off, so the repair worked on that path and not on the reset's. H10
held test_mode at 0 by case analysis in the function mode's constraints in
the flow as well (scan_en stays free, so the shift paths keep their hold
repair) and rebuilt from synthesis at 6 threads. Synthesis reads the same
constraints and gave 107,975 cells instead of 107,442, and the layout came
out far worse: -306.4 ps and -149.9 ns at the route stage (R48: -315.7 ps
and -25.8 ns), and after the timing ECO -116.1 ps on 285 registers, behind
long unbuffered wires from the lanes' macros (450 ps of wire to
``stage4_entry``) and from the parsers' FIFOs to the arbiter. So a small
change in the netlist moves the layout's timing by far more than the
change itself, and R48's figures rest on one placement. H10 is not in the
flow; holding test_mode at 0 stays the next step for the gate enables,
together with buffering the lanes' macro outputs before routing, and is to
be judged over several placements.

H11 took R48's clock ECO stage through the timing ECO with test_mode held
at 0 in that stage alone, so that the repair saw the reset's path into the
gate enables. The repair did not close it: the worst end after the ECO was
that enable at -36.5 ps in the flow's timing, and the realigner's banks
came to -36.0 ps (R48's ECO: -33.2 ps without test_mode's paths). The
mesh parser's head FIFO computes its entry gates' enables from the push
and the reset in the same cycle (``EARLY_GATES`` off), while the
mesh-to-access head FIFO registers them a cycle ahead beside the gates
(``EARLY_GATES`` on). Registering the mesh parser FIFO's enables in the
same way is an RTL change, left for a run of its own.
