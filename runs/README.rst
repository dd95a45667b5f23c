Runs
====

One row per run that decided something. Slack is at the slow corner; WNS and
TNS are setup, hold is the worst hold slack at the fast corner. A record of
each run stands beside this table.

===  ==========================  =======  ========  ========  =====  ==========  ======  ==========  ==========================================
Run  Stage reached               Commit   WNS (ps)  TNS (ps)  Hold   Overflow    DRC     Cell area   Record
===  ==========================  =======  ========  ========  =====  ==========  ======  ==========  ==========================================
S1   synthesis, no clock gating  8f384c7  n/a       n/a       n/a    n/a         n/a     17,839 um2  001-first-synthesis.rst
S2   synthesis, clock gating     1e36b47  n/a       n/a       n/a    n/a         n/a     16,541 um2  001-first-synthesis.rst
P1   detailed placement          1e36b47  -12.3     -27       n/a    n/a         n/a     22,414 um2  002-first-placement.rst
P2   detailed placement          02c8188  -55.9     -2,562    n/a    n/a         n/a     n/a         002-first-placement.rst
P3   detailed placement          ecc684a  -46.2     -1,649    n/a    n/a         n/a     n/a         002-first-placement.rst
P4   detailed placement          61bb951  -13.8     -80       n/a    n/a         n/a     n/a         002-first-placement.rst
P5   detailed placement          4496246  +12.8     0         n/a    n/a         n/a     22,227 um2  002-first-placement.rst
P6   detailed placement          5e4997a  +17.5     0         n/a    n/a         n/a     24,069 um2  004-short-mesh-frames.rst
R1   final, earlier netlist      scratch  -67.5     -1,550    +13.3  none        534     n/a         003-first-clock-tree-and-route.rst
R2   global route, full netlist  scratch  n/a       n/a       n/a    43% edges   n/a     n/a         003-first-clock-tree-and-route.rst
C1   clock tree, padded place    scratch  -86.6     -8,100    -23.1  n/a         n/a     n/a         006-clock-gates-and-scan-order.rst
C5   clock tree, slots fixed     e2b8c41  -55.8     -25,800   +9.7   n/a         n/a     n/a         006-clock-gates-and-scan-order.rst
R3   final, whole sign-off       a22bc41  -111.3    -54,380   -26.3  0 edges     11,773  27,557 um2  008-first-sign-off.rst
R4   detailed route              scratch  n/a       n/a       n/a    6 edges     3,114   n/a         007-first-full-route.rst
R5   detailed route              scratch  n/a       n/a       n/a    n/a         1,737   n/a         007-first-full-route.rst
R6   detailed route              scratch  n/a       n/a       n/a    n/a         2,020   n/a         007-first-full-route.rst
R7   detailed route              008e7e3  n/a       n/a       n/a    n/a         4,490   n/a         007-first-full-route.rst
R8   detailed route              scratch  n/a       n/a       n/a    n/a         4,713   n/a         007-first-full-route.rst
R9   detailed route (R6 again)   cbe9f44  -172.0    -92,279   +6.7   0 unrouted  2,020   70,762 um2  007-first-full-route.rst
R10  final, whole sign-off       18a00a8  -52.5     -19,370   -16.5  0 unrouted  1,908   27,404 um2  009-chip-grid-and-routed-equivalence.rst
R11  detailed route, stopped     scratch  n/a       n/a       n/a    n/a         3,416   n/a         009-chip-grid-and-routed-equivalence.rst
R12  final, R10 rebuilt          58ada90  -70.9     n/a       +10.1  n/a         n/a     n/a         010-egress-port-regions-and-shift-hold.rst
R13  global route, failed        scratch  n/a       n/a       n/a    12% of die  n/a     n/a         010-egress-port-regions-and-shift-hold.rst
R14  detailed route              scratch  -176.3    -133,120  +7.4   n/a         3,868   n/a         010-egress-port-regions-and-shift-hold.rst
R15  detailed placement          scratch  -118.0    -56,122   n/a    n/a         n/a     n/a         010-egress-port-regions-and-shift-hold.rst
R16  detailed placement          scratch  -21.8     -625      n/a    n/a         n/a     n/a         010-egress-port-regions-and-shift-hold.rst
R17  final                       scratch  -43.4     n/a       +9.4   n/a         1,653   n/a         010-egress-port-regions-and-shift-hold.rst
R18  clock tree, stopped         scratch  -69.0     -4,044    +9.9   n/a         n/a     n/a         010-egress-port-regions-and-shift-hold.rst
R19  detailed route              scratch  n/a       n/a       n/a    n/a         2,375   n/a         010-egress-port-regions-and-shift-hold.rst
R20  ECO stage                   scratch  -41.9     n/a       +10.1  n/a         1,599   n/a         010-egress-port-regions-and-shift-hold.rst
R21  detailed route, stopped     scratch  -257.2    -114,572  +7.9   14% of die  3,202   n/a         010-egress-port-regions-and-shift-hold.rst
R22  final, sign-off groups      0f731d2  -35.7     -1,543    +8.7   0 unrouted  1,653   27,320 um2  010-egress-port-regions-and-shift-hold.rst
R23  final, sign-off groups      70c3da7  -40.9     -1,577    +8.7   0 unrouted  1,622   27,321 um2  010-egress-port-regions-and-shift-hold.rst
R24  final                       scratch  -105.0    -52,900   +9.6   0 unrouted  0       n/a         011-register-file-tracks-and-rtl-check.rst
R25  final                       e01040b  -87.3     -16,543   +10.5  0 unrouted  0       n/a         011-register-file-tracks-and-rtl-check.rst
R26  final                       scratch  -99.2     -14,808   +10.1  0 unrouted  0       n/a         011-register-file-tracks-and-rtl-check.rst
R27  ECO stage, stopped          scratch  n/a       n/a       n/a    n/a         n/a     n/a         011-register-file-tracks-and-rtl-check.rst
R28  ECO stage                   scratch  -61.5     -13,069   +10.1  n/a         26      n/a         012-routed-timing-eco-and-third-sign-off.rst
R29  ECO stage                   scratch  -61.7     n/a       +10.1  n/a         n/a     n/a         012-routed-timing-eco-and-third-sign-off.rst
R30  final                       scratch  -161.3    -10,190   +10.0  0 unrouted  0       n/a         012-routed-timing-eco-and-third-sign-off.rst
R31  final, whole sign-off       0256a98  -54.8     -8,294    -4.6   0 unrouted  0       28,099 um2  012-routed-timing-eco-and-third-sign-off.rst
R32  ECO stage                   scratch  -61.4     n/a       +10.1  n/a         0       n/a         012-routed-timing-eco-and-third-sign-off.rst
R33  final, whole sign-off       7ed5698  -54.8     -8,294    +5.1   0 unrouted  0       28,100 um2  012-routed-timing-eco-and-third-sign-off.rst
R34  final                       scratch  -67.8     n/a       +10.2  0 unrouted  0       n/a         012-routed-timing-eco-and-third-sign-off.rst
R35  final                       d84573e  -74.3     n/a       +10.2  0 unrouted  0       n/a         015-early-enables-and-the-clock-window.rst
R36  clock tree, route stopped   scratch  +2.4      0         +8.8   n/a         n/a     n/a         015-early-enables-and-the-clock-window.rst
R37  final                       a31ec7e  -56.7     -41,792   +10.1  0 unrouted  0       n/a         015-early-enables-and-the-clock-window.rst
R38  ECO stage, stopped          scratch  n/a       n/a       n/a    n/a         n/a     n/a         015-early-enables-and-the-clock-window.rst
C1   final                       scratch  -37.6     -11,400   +10.0  0 unrouted  0       n/a         015-early-enables-and-the-clock-window.rst
C2   final                       scratch  -47.7     -4,300    +10.3  0 unrouted  0       n/a         015-early-enables-and-the-clock-window.rst
G1   detailed route, stopped     scratch  n/a       n/a       n/a    1 edge      151549  n/a         014-power-grid-from-the-current.rst
G2   final, ir and slack         scratch  -116.7    -26,724   +10.1  0 edges     0       n/a         014-power-grid-from-the-current.rst
R39  final, slack check          2a02536  -122.1    -5,135    +10.1  0 unrouted  0       29,176 um2  015-early-enables-and-the-clock-window.rst
R40  ECO stage, stopped          scratch  -133.6    -48,746   +10.1  n/a         n/a     n/a         014-power-grid-from-the-current.rst
R41  final                       646a556  -124.0    -61,995   +10.1  0 unrouted  0       n/a         015-early-enables-and-the-clock-window.rst
R42  final, slack check          7e3a196  -116.3    -34,510   +10.0  0 unrouted  0       n/a         015-early-enables-and-the-clock-window.rst
R43  make signoff, stopped       048a6fb  -116.3    -34,510   +10.0  0 unrouted  0       29,106 um2  016-table-clear-and-late-nets.rst
E0   final, from R42's tree      scratch  -116.3    -34,510   +10.0  0 unrouted  0       n/a         016-table-clear-and-late-nets.rst
E1   final, from R42's tree      scratch  -80.3     -38,234   +10.2  0 unrouted  0       n/a         016-table-clear-and-late-nets.rst
E2   final, from R42's tree      scratch  -85.9     -26,253   +10.1  0 unrouted  0       n/a         016-table-clear-and-late-nets.rst
R44  final                       29327ae  -65.2     -5,817    +10.1  0 unrouted  0       29,205 um2  016-table-clear-and-late-nets.rst
R45  make signoff, release 1.0   01af938  -60.0     -3,029    +7.0   0 unrouted  0       29,205 um2  016-table-clear-and-late-nets.rst
G3   global route, stopped       scratch  n/a       n/a       n/a    22 edges    n/a     n/a         017-grid-for-the-rails.rst
G4   final, ir and slack         scratch  -38.3     -3,365    +2.4   0 unrouted  0       n/a         017-grid-for-the-rails.rst
G5   global route, stopped       scratch  n/a       n/a       n/a    1 edge      n/a     n/a         017-grid-for-the-rails.rst
G6   route stage, stopped        scratch  -277.0    -191,071  +2.0   0 edges     66      n/a         017-grid-for-the-rails.rst
R46  make signoff                d459467  -38.3     -3,365    +2.4   0 unrouted  0       29,311 um2  017-grid-for-the-rails.rst
K1   clock ECO stage             scratch  n/a       n/a       n/a    n/a         0       n/a         018-clock-eco-on-the-routed-design.rst
K2   clock ECO stage             scratch  n/a       n/a       n/a    n/a         0       n/a         018-clock-eco-on-the-routed-design.rst
K3   clock ECO stage             scratch  n/a       n/a       n/a    n/a         0       n/a         018-clock-eco-on-the-routed-design.rst
K4   clock ECO stage             scratch  n/a       n/a       n/a    n/a         0       n/a         018-clock-eco-on-the-routed-design.rst
K5   clock ECO stage             scratch  n/a       n/a       n/a    n/a         0       n/a         018-clock-eco-on-the-routed-design.rst
K6   final, clock report         scratch  -52.8     -9,522    +10.2  0 unrouted  0       n/a         018-clock-eco-on-the-routed-design.rst
K7   final                       scratch  -54.5     -4,645    +10.0  0 unrouted  0       n/a         018-clock-eco-on-the-routed-design.rst
K8   final, clock report         scratch  -50.1     -5,006    +10.1  0 unrouted  0       n/a         018-clock-eco-on-the-routed-design.rst
K9   clock ECO stage             scratch  n/a       n/a       n/a    n/a         0       n/a         018-clock-eco-on-the-routed-design.rst
K10  clock ECO stage             scratch  n/a       n/a       n/a    n/a         0       n/a         018-clock-eco-on-the-routed-design.rst
K11  final, clock report         scratch  -53.8     n/a       +10.1  0 unrouted  0       n/a         018-clock-eco-on-the-routed-design.rst
K12  final, clock report         scratch  -49.1     -10,508   +10.2  0 unrouted  0       n/a         018-clock-eco-on-the-routed-design.rst
R47  make signoff, release 1.1   da2ffc0  -42.7     -3,488    +1.7   0 unrouted  0       29,323 um2  018-clock-eco-on-the-routed-design.rst
H1   final, high effort          scratch  -49.0     -992      +10.1  0 unrouted  0       n/a         019-layout-effort-and-late-delay-cells.rst
H2   placement, stopped          scratch  -81.7     -5,013    n/a    n/a         n/a     n/a         019-layout-effort-and-late-delay-cells.rst
H3   final, top effort           scratch  -66.6     n/a       +10.2  0 unrouted  0       n/a         019-layout-effort-and-late-delay-cells.rst
H4   ECO stage, delay cells off  scratch  -47.9     -655      +10.1  0 unrouted  0       n/a         019-layout-effort-and-late-delay-cells.rst
H5   ECO stage, high effort      scratch  -49.1     -11,023   +10.2  0 unrouted  0       n/a         019-layout-effort-and-late-delay-cells.rst
H6   ECO stage, price of speed   scratch  -50.1     n/a       +10.2  0 unrouted  0       n/a         019-layout-effort-and-late-delay-cells.rst
H7   clock repair, taken back    scratch  -49.1     -10,508   +10.2  n/a         0       n/a         019-layout-effort-and-late-delay-cells.rst
H8   clock repair, taken back    scratch  -49.1     -10,508   +10.2  n/a         0       n/a         019-layout-effort-and-late-delay-cells.rst
H9   clock tree, useful skew     scratch  +3.1      0         +9.9   n/a         n/a     n/a         019-layout-effort-and-late-delay-cells.rst
R48  make signoff, release 1.2   f24722e  -26.7     -324      +3.6   0 unrouted  0       28,770 um2  019-layout-effort-and-late-delay-cells.rst
H10  final, test_mode at 0       scratch  -116.1    n/a       +10.1  0 unrouted  0       n/a         019-layout-effort-and-late-delay-cells.rst
H11  ECO stage, test_mode at 0   scratch  -36.5     n/a       +10.1  0 unrouted  0       n/a         019-layout-effort-and-late-delay-cells.rst
J1   route, stopped              scratch  n/a       n/a       n/a    0 unrouted  684     n/a         020-frames-of-any-length-and-the-hand-off-mode.rst
J2   final, skew over limit      scratch  -28.3     n/a       +10.3  0 unrouted  0       n/a         020-frames-of-any-length-and-the-hand-off-mode.rst
R49  make signoff, release 1.3   9248986  -13.9     -36       +3.9   0 unrouted  0       28,944 um2  020-frames-of-any-length-and-the-hand-off-mode.rst
M1   final, mgmt_clk over cap    d2872e4  +2.2      0         +5.1   0 unrouted  0       n/a         021-pieces-behind-long-frames-and-the-macro-power.rst
M2   final, one mgmt_clk pad     eca63ce  +1.6      0         +5.1   0 unrouted  0       28,182 um2  021-pieces-behind-long-frames-and-the-macro-power.rst
R50  make signoff, release 1.4   926fa70  +1.6      0         +5.1   0 unrouted  0       28,182 um2  021-pieces-behind-long-frames-and-the-macro-power.rst
R51  make signoff, power and ir  be69b03  +1.6      0         +5.1   0 unrouted  0       28,182 um2  022-sign-off-power-and-drop.rst
===  ==========================  =======  ========  ========  =====  ==========  ======  ==========  ==========================================
