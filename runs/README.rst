Runs
====

One row per run that decided something. Slack is at the slow corner; WNS and
TNS are setup, hold is the worst hold slack at the fast corner. A record of
each run stands beside this table.

=====  ==========================  =======  ========  ========  ========  ==========  =====  ===========  ==========================
Run    Stage reached               Commit   WNS (ps)  TNS (ps)  Hold      Overflow    DRC    Cell area    Record
=====  ==========================  =======  ========  ========  ========  ==========  =====  ===========  ==========================
S1     synthesis, no clock gating  8f384c7  n/a       n/a       n/a       n/a         n/a    17,839 um2   001-first-synthesis.rst
S2     synthesis, clock gating     1e36b47  n/a       n/a       n/a       n/a         n/a    16,541 um2   001-first-synthesis.rst
P1     detailed placement          1e36b47  -12.3     -27       n/a       n/a         n/a    22,414 um2   002-first-placement.rst
P2     detailed placement          02c8188  -55.9     -2,562    n/a       n/a         n/a    n/a          002-first-placement.rst
P3     detailed placement          ecc684a  -46.2     -1,649    n/a       n/a         n/a    n/a          002-first-placement.rst
P4     detailed placement          61bb951  -13.8     -80       n/a       n/a         n/a    n/a          002-first-placement.rst
P5     detailed placement          4496246  +12.8     0         n/a       n/a         n/a    22,227 um2   002-first-placement.rst
P6     detailed placement          5e4997a  +17.5     0         n/a       n/a         n/a    24,069 um2   004-short-mesh-frames.rst
R1     final, earlier netlist      scratch  -67.5     -1,550    +13.3     none        534    n/a          003-first-clock-tree-and-route.rst
R2     global route, full netlist  scratch  n/a       n/a       n/a       43% edges   n/a    n/a          003-first-clock-tree-and-route.rst
=====  ==========================  =======  ========  ========  ========  ==========  =====  ===========  ==========================
