022: sign-off's power and drop on the macros' Liberty power
===========================================================

Run R51. Release 1.4 (run R50) was judged with limits that set
``power.macro_mw`` to 0.0 for both macros. Sign-off adds that entry to each
instance of the macro and takes only a figure above zero, so its power
check stopped (``power.macro_mw: fakeram_256x128 must be a macro of the
layout, with a power above zero``) and its ir check could not run. A macro
with no entry is counted at the power that its Liberty states, which is
what the limit meant. The two rows of R50 blamed the command for this, and
that was wrong: the cause was the limit's value.

The specification's limits now have no ``[power]`` table. They were copied
into ``signoff/`` as they are, the ``mtf:power`` and ``mtf:ir`` rows were
removed, and the project's own static drop check (``make ir-drop``), which
had copied sign-off's ir check, was taken out of ``make signoff`` and out of
the tree with its ``ir_drop`` row (commit 16871ac). No RTL, constraint or
layout file changed.

Power and drop alone
--------------------

``signoff run --only power,ir`` on M2's final layout, before the whole run,
gave power 4 of 4 items in 1,007 s and ir 0 of 2 in 1,569 s::

    PASS  power        4 of 4 items passed, 1007 s
    FAIL  ir           0 of 2 items passed, 1569 s
            fail drop/VDD: 3.2867 % (at most 3), 23 mV at clkbuf_leaf_54_clk_macro (320.76, 126.09)
            fail drop/VSS: 3.4061 % (at most 3), 23.8 mV at clkbuf_leaf_33_clk_macro (258.552, 187.38)

The drop was then listed under ``mtf:ir`` with these figures, the three grid
attempts of records 014 and 017 and their cause (commit be69b03), so that
the whole run would judge it as an open item.

Run R51
-------

R51 is ``make signoff RUN=R51`` on commit be69b03. Its rebuild found every
stage's inputs unchanged since M2 and redid none. The sign-off command took
2 h 20 min and ends ``SIGNOFF OPEN`` with 26 checks passed and ir and
electrical open, both listed (``022-sign-off-report-excerpt-r51.txt``). The
design check passes 14 of 14, with the activity trace out of the testbench
top. ``mesh_out_tready`` still meets logic with no port buffer, as on R50.

=========================  ================  ================
Sign-off power at TT (mW)  R50               R51
=========================  ================  ================
total                      not run           319.0
macros                     not run           243.4
clock network              not run           37.8
registers                  not run           21.7
logic                      not run           16.1
leakage                    not run           6.2
=========================  ================  ================

The workload ran 4,994 ns on the final netlist without cell delays, so
glitches are left out, and the macros' share rests on their typical-only
Liberty, so every figure here is an estimate. The drop's worst points are
the same macro clock leaf buffers in the channels that the project's own
check found on R50 (2.91% and 3.19% there at 325.3 mW), and sign-off reads
0.4 and 0.2 points more.

==============================  ===========================  ===========================
Figure                          R50                          R51
==============================  ===========================  ===========================
sign-off verdict                FAIL, 24 passed              OPEN, 26 passed
power (sign-off, TT, workload)  not run                      319.0 mW
sign-off drop, VDD and VSS      not run                      3.29%, 3.41%
design check                    13 of 14 (bench/writes)      14 of 14
electrical check                12 of 13 (port_buffers)      12 of 13 (port_buffers)
setup at SS, TT, FF             +1.6, +52.0, +66.9 ps        +1.6, +52.0, +66.9 ps
hold, worst (FF)                +5.1 ps                      +5.1 ps
make signoff checks             7 of 9                       7 of 8
==============================  ===========================  ===========================

The project's own checks pass as on R50: the clock report, cell shares
(hold buffers 3.64%, SLVT 14.10%), utilization (71.2%), scan shift through
all 24 chains, equivalence of the final netlist and the four-state reset
check. ``make signoff`` fails only on the sign-off command, whose verdict
is not ``SIGNOFF PASS`` (``022-make-signoff-excerpt-r51.txt``).

What was not done
-----------------

* The grid was not changed, so the drop stays open. Three grids have
  missed the 3% (records 014 and 017), and records 017 and 019 put most of
  the drop in the cells' M1 and M2 rails on the way to the M5 straps.
* The port buffer of ``mesh_out_tready`` was not mended, so the electrical
  check stays open.
* ``make known-risks`` was not run again, since the layout is M2's, as on
  R50.
