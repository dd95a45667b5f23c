013: hand-off views, their check and the sign-off target on R33
===============================================================

Run R33's final database (commit 7ed5698) was taken as it stood, and the
clock report, the hand-off folder, the view check and ``make signoff`` were
built and tried on it with one thread. ``make final gds`` found every
stage's inputs unchanged and redid nothing.

Clock report at both corners
----------------------------

Before, ``make clock-report`` stopped after the slow corner whenever that
corner missed a target, so the fast corner was never written, and the sink
table was a bare TSV per corner. Both corners now run, and
``reports/clock_report.txt`` holds the run, the commit, the figures and
verdicts, then the insertion of all 42,506 sinks at SS and FF. From the
report::

    slow     FAIL clk insertion 417.1 ps at most, 142 sinks above the cap (cap 380)
    slow     ok   clk port registers 336.6 to 364.7 ps (window 320 to 380)
    slow     FAIL clk skew over registers and macro clock pins 108.2 ps (limit 60)
    fast     FAIL clk skew over registers and macro clock pins 88.1 ps (limit 60)

==============================  ================  ================
Figure on ``clk`` (ps)          SS                FF
==============================  ================  ================
registers (42,307)              329.8 to 417.1    220.5 to 293.6
macro clock pins (60)           308.9 to 333.2    205.6 to 224.9
port registers (1,898)          336.6 to 364.7    226.5 to 245.5
skew over all sinks             108.2             88.1
==============================  ================  ================

``mgmt_clk`` meets its targets at both corners (139 registers, 321.9 to
342.3 ps at SS, 20.3 ps of skew). On the final DEF with the ``clk`` net
removed, both corners stopped with ``clock: FAIL no sinks of clk found``,
no report was written and the target failed.

Abstract and hand-off folder
----------------------------

The abstract blocked every layer in use over the whole block, M8 and M9
among them, so the block's own M9 supply pins lay under an obstruction and
the chip had no layer to route over the block. It now blocks M1 to M7, blocks
M8 under the 103 supply straps alone and leaves the M9 pins open. A typical
model and the ``shift`` constraints were added. The ``func`` constraints
written for the hand-off equal ``final.sdc`` line for line.

The view check found the models 282.38 ps short in setup and 392.17 ps long
in hold against the flat block, in its first form, which kept the top's
clocks ideal. Those are the clock tree path arcs of the model's clock pin,
which count only on a propagated clock. With the clocks propagated, all
twelve slacks agree within 0.01 ps (the integration notes give them), and
the 1,562 pin rectangles of the abstract match the GDS. A copy of the folder
with one pin moved by 0.216 um and the fast model in place of the slow one
failed: six slacks at SS off by -19.78 to +54.07 ps, one pin rectangle
missing from the GDS and one pin shape missing from the abstract.

Own checks on the final netlist
-------------------------------

The scan shift on ``final.odb`` stopped on 81,236 fill cell instances without
a module (``FILLER_ASAP7_75t_SL`` and ``FILLERxp5_ASAP7_75t_SL``). With both
modelled as empty modules it passes: 24 chains, 9,216 bits compared at
``scan_out``, none wrong. The equivalence proof with ``EQ_STAGE=final``
proves the final netlist, fill included, equal to the RTL in 72 s.

``make signoff``
----------------

The whole sign-off command was not run. With ``SIGNOFF_ONLY=lock`` the
target gave ``signoff: 4 of 8 checks pass``: lock failed because the locked
limits now hold a goal on the die area (at most 104,215 um2) that
``signoff/mtf.limits.toml`` lacks, and the scan shift failed as above. With
``SIGNOFF_ONLY=design`` and the fill cells modelled it gave::

    signoff: 6 of 8 checks pass, open: clock report, equivalence

The equivalence check failed there only because the make target still has
its old name in this tree. Not run: the whole command, ``make signoff``
from a clean checkout, a check of the typical model, and the limits file
brought up to its locked copy.
