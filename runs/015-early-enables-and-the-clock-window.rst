015: early clock gate enables, the egress port and a tree inside the clock window
=================================================================================

Runs R35 to R41 and the tree runs C1 and C2. R31 and R33 had missed setup
at SS by up to 54.8 ps at sign-off, in three groups: the enables of the
realigners' and the pass-two head FIFO's clock gate copies (126 ends,
worst -54.8 ps), the mesh egress port's registers behind
``mesh_out_tready`` (250 ends, worst -41.7 ps) and the result queues and
realigner pointers behind them. Their clock report had missed the cap
(417.1 ps, 138 sinks over 380 ps) and the skew (108.2 ps). Thread counts
were pinned at four, eight or twelve for each run.

Runs
----

========  ============================================================  =================================
Run       Change                                                        Result
========  ============================================================  =================================
R35       commit d84573e: the outline frozen at 6,720 sites (die        route stage 0 markers, -152.4 ps;
          367.20 by 283.77 um) and the layout tool's own commands       ECO -74.3 ps, hold +10.2 ps;
          behind procedures; same netlist as R33                        same groups as R33
R36       early enables: realigner job banks, head FIFO and result      tree stage +2.4 ps, TNS 0 (R35:
          queue gates opened by registers a cycle ahead                 -72.1 ps, -3.0 ns); stopped in
                                                                        detailed routing for R37
R37       R36 with the result queue fix and the egress port's two       tree stage -48.0 ps; ECO -56.7 ps;
          slots (commit a31ec7e)                                        no tready end left; change
                                                                        withdrawn after its review
R38       R37 without the two slots                                     tree 347 to 376 ps at placement;
                                                                        stopped in the ECO stage for R39
C1        R33's placement, gate copies cut to 40 um and 32 registers    routed skew 71.8 ps, 145 sinks
                                                                        over 380 ps; final -37.6 ps
C2        C1, macro branch on the clock port, trunk sized to the        routed 320.6 to 374.9 ps, skew
          register target, mgmt_clk's gates cut by count                54.3 ps (SS), 34.9 ps (FF), none
                                                                        over 380; final -47.7 ps
R39       commit 2a02536: R38 with C2's tree                            ECO -27.1 ps; shift hold -71.6 ps
                                                                        before its ECO; final -122.1 ps
                                                                        on scan_in[0]; clock report
                                                                        below
R40       R39 with the grid of record 014                               ECO stopped at -133.6 ps; stopped
R41       commit 646a556: register target 10 ps earlier, mgmt_clk's     placement moved by the changed
          gates cut by span, no func setup from the scan inputs         SDC; ECO -124.0 ps on lane 1's
                                                                        AP write data; superseded
R42       commit 7e3a196: R41 with the scan input exception             R39's placement; ECO -116.3 ps
          under sign-off only, so the flow's timing is R39's            on the lanes' SRAM write data;
                                                                        clock report below
========  ============================================================  =================================

Early clock gate enables
------------------------

On R33 the worst enable was 219 ps of logic from the mesh-to-access
realigner's FIFO read pointer, then 137 ps of buffers to gate copies up to
355 um away, against a gate clock 129 ps ahead of the pointer's and 91 ps
of gate setup. Each of these gates now takes its enable from a register
that computes it a cycle ahead, beside the gates:

* The realigners hold their two job slots in three banks. A new job goes
  into the bank that neither slot holds, a move from slot B to slot A only
  renames banks, and each bank's gate opens when that bank will be free in
  the next cycle. A bank that holds a job never opens, so no hold
  multiplexer is needed.
* The pass-two head FIFO opens the next free entry's gate a cycle ahead.
* The result queues open the entries that the next cycle's results can
  take. The review found the full test waiting on the realigner's pop; it
  now counts only what is queued and written (design review, case 26).

Synthesis grew from 105,375 to 107,831 cells (19,061 to 19,858 um2), and
the starting utilization of the frozen outline from 62.0% to 62.8%. At the
tree stage (R36 against R35) setup went from -72.1 ps and TNS -3.0 ns to
+2.4 ps and TNS 0. In sign-off's slack check on R39 no enable of these
gates misses.

The egress port
---------------

On R33's routed database the ``mesh_out_tready`` path spent 23.7 ps from
the pin to its buffer, 55.7 ps in two hold buffers, 96.8 ps in the take
and skid logic, 59 ps in a two-level tree to 640 loads, 46.5 ps in the
enable multiplexer and 25.8 ps of setup, against port registers clocked
56 ps before the reference register. Gating each group of 32 bits by a
clock gate whose enable is the take was measured first on R33's 1,236
gates of 17 to 32 registers: a gate's clock leads its registers by 49 ps
and its setup is 76 ps, so an enable must arrive about 124 ps before the
registers' clock against 69 ps for the multiplexer, about 25 ps worse. It
was not built. Two slots with a registered send took the pin to 12 flops
and left no tready end failing in R37, but every output then passed a
2:1 multiplexer after its register, against the plan's rule that every
port is registered next to its pin (design review, cases 31 to 33), so the
change was withdrawn. With C2's tree the port registers are clocked later
(349.1 to 369.8 ps in R39), and in sign-off's slack check on R39 no
``mesh_out_tready`` end misses.

The tree
--------

On R33, 139 of the 142 sinks over 380 ps sat behind gate copies whose
registers spread over more than 40 um, up to 205.6 um; a copy of the
access parser's FIFO entry 3 had 18 registers over 204 um, and its 200 um
of M6 and M7 wire read 40 ps later routed than estimated. The routed delay
beyond the placement estimate grew with the copy's spread (10.2 ps mean up
to 20 um, 27.9 ps from 150 um). The trunk (86 um, almost all on M7) read
67.4 ps routed against 65.1 estimated and was not the cause. C1 cut every
copy to 40 um as well as 32 registers (3,186 copies), C2 hung the macro
branch on the clock port and sized the trunk toward the register target.
C2 on R33's placement met every clock target routed.

Under R39's netlist the same tree landed later: clk registers 334 to
388.8 ps (347 sinks over 380 ps) from a placement mean of 348 ps, skew
54.8 ps, port registers 349.1 to 369.8 ps. mgmt_clk's read data registers
behind one gate copy, cut by count alone along the south edge, reached
438.7 ps, and at FF they lay 110 ps behind the response registers in
shift, so the shift-mode hold ECO put six hold buffers on ``scan_in[0]``'s
path into ``u_reg_cdc.reg_rdata[4]``, the first flop of chain 0. Sign-off's
crossing bound in ``func`` then read -110.3 ps there.

Sign-off's slack check on R39 (1,739 s)::

    PASS  electrical   13 of 13 items passed, 1734 s
    OPEN  slack        35 of 36 items passed, 1739 s
            fail setup/func/SS: -0.11034 ns (at least 0), scan_in[0] to u_reg_cdc.reg_rdata[4]$_DFF_P_/SI; 200 of 95607 endpoints miss, by 1.206 ns in all

Leaving that end aside, the worst ends were the access parser's FIFO
entry gates from the core reset synchronizer (-30.8 ps), the arbiter's
lane 1 head gate (-22.5 ps) and lane 0's stage 5 (-20.7 ps); the largest
group was 108 ends of the buffer control from the mesh-to-access
realigner's output queue read. Every hold check was met (+6.0 ps).

R41 aimed the registers 10 ps earlier, cut mgmt_clk's gates by span too
(the count-only cut had served a func path from ``test_mode``, which
sign-off holds at 0), and dropped setup from the scan inputs in ``func``,
where ``scan_en`` is held at 0 and the scan inputs reach no state. The
exception changed the flow's timing from placement on, and the layout came
out far from R39's. Since only sign-off holds ``scan_en`` at 0, the
exception now stands beside that case analysis and the flow leaves the
scan inputs timed; R42 then rebuilt R39's netlist and placement exactly
(same hashes, same placement figures) with R41's tree.

The earlier aim did not move the tree: the builder's own tree already
lands at a mean of 345 ps before any pad, and the trunk's sizing stops at
348 ps, as in R39. Cutting mgmt_clk's gates by span put its registers at
337.2 to 342.0 ps routed (R39: up to 438.7 ps), and the shift hold before
its ECO was +8.1 ps (R39: -71.6 ps).

``make clock-report`` at SS:

==============================  ======================  ======================  ==========
Figure                          R33                     R39                     R42
==============================  ======================  ======================  ==========
clk registers (ps)              329.8 to 417.1          334.0 to 388.8          329.0 to 391.0
clk macro clock pins (ps)       308.9 to 333.2          334.7 to 364.8          332.1 to 360.4
clk port registers (ps)         336.6 to 364.7          349.1 to 369.8          341.6 to 367.5
sinks over 380 ps               142                     347                     79
skew, registers and macros      108.2 ps                54.8 ps                 62.0 ps
mgmt_clk registers (ps)         up to 342.3             351.3 to 438.7          337.2 to 342.0
==============================  ======================  ======================  ==========

The ECO's result now varies from run to run by far more than the changes
between them: from the same placement R39 ended at -27.1 ps and R42 at
-116.3 ps, where the repair left lane 1's SRAM write data from the table
write path with 420 to 490 ps of wire over 107 to 238 um. The same ends
read -74.2 ps in R39 before its ECO, which mended them there.

Sign-off's checks on R42
------------------------

Excerpts are in ``runs/015-sign-off-slack-excerpt.txt``. The slack check
on R42 reads -104.5 ps at SS on 1,054 of 95,607 endpoints (-19.9 ns in
all) and -32.7 ps at TT on two, worst on lane 1's client SRAM write data
from the arbiter's table write register; every hold check in both modes is
met (+5.0 ps), and electrical passes. R39's layout read -110.3 ps on the
scan input path and -30.8 ps on its other 199 ends, so the difference lies
in the tree and the ECO that followed it, not in the netlist or the
placement.

The exception that dropped setup from the scan inputs under sign-off
(commit 7e3a196) was taken out again (commit 4fa0d07): sign-off's early run
on R42's placement failed its constrained check, since the exception left
the crossing from ``scan_in[0]`` into ``u_reg_cdc.reg_rdata[4]`` without a
bound. The flow never read it, so R42 is the flow of that commit too. The
slack check on R42, run again without it, gives the same figures (-104.5 ps
on 1,054 of 95,607 endpoints, -19.9 ns, hold +5.0 ps): R42's scan input
paths meet setup.
The source checks on commit 7e3a196 pass (mutants: 29 of 31 caught or
equivalent over all modules, 17 of 20 in control logic; the survivors are
those of record 013).

Project checks on R42: ``make cell-shares`` (hold buffers 3.32% of cell
area, SLVT 17.72% of instances, 71.9% of the core), ``make equivalence
EQ_STAGE=final`` (pass, 35 s), ``make scan_shift`` on the final database
(24 chains, pass, 74 s) and ``make reset_xcheck`` pass; ``make
clock-report`` fails on the clk cap and skew at SS (above) and passes at FF
(clk 215.0 to 253.9 ps, skew 38.9 ps). ``make handoff RUN=R42
RUN_COMMIT=7e3a196`` wrote the hand-off folder, and ``make check-views``
passes on it: six port slacks of the abstract at each corner within 2 ps of
the flat block's, and every LEF pin in the GDS.

What was not run
----------------

No whole sign-off judged R35 to R42: LVS, routing, DRC, antennas, the rtl
check, gate-level simulation, crossings and IR drop stand on R33. The
clock tree was not reworked below the builder's own tree, whose mean of
345 ps before any pad keeps the latest registers over the cap.

The floorplan and scan check on R42's placed layout first failed chain 22
after 440 flops: repair had hung the next flop's scan input on a leaf of the
mesh parser FIFO read pointer's buffer tree, 15 inverters deep, beyond the
check's search depth of 12. The scan shift through the final netlist had
passed all 24 chains. The search now goes 40 repeaters deep, the check
passes on R42 (24 chains of 1,858 to 1,859 flops), and it fails again on a
copy of that DEF with the scan input of that flop cut off.
