014: a power grid planned from the current
==========================================

Runs G1 and G2. Sign-off's static drop check had failed on R31 and R33 at
7.26% of VDD and 8.05% of VSS against 3%. The grid was planned again from
the current that each region draws (specification, section "Power grid")
and rebuilt in ``flow/grid.tcl`` on a branch of its own. Every stage ran at
five threads. Neither grid is in the flow yet, for the reason at the end.

Where the current goes
----------------------

Sign-off's power check on R33 gives 417 mW, of which the macros take
351 mW, not the 108 mW of the requirements' estimate: it adds that estimate
to the power that each macro's Liberty states (4.08 mW for a 256x128,
8.09 mW for a 128x64). A register file thus draws 13.7 mA on 281 um2. The
standard cells draw 66 mW, most densely (16 uA/um2 over 5.4 um) in the macro
clock leaf buffers beside the register files, where sign-off's VSS
maximum lay.

OpenROAD's ``analyze_power_grid`` was run as a probe on placed and routed
databases, with sign-off's feed points, its layer and cut resistances and
R33's instance powers from sign-off's power report. On R33 it reads within
3% of sign-off at the cells (VSS 58.1 mV against 56.3 mV) and 1.5 times
sign-off at the register file's pin (77.5 mV against 50.8 mV). Each layer's
share was found by giving that layer no resistance, first with OpenROAD's
own power estimate (456 mW), at the worst register file:

=========================  ==============  ==============
Layer with no resistance   R33 VDD (mV)    R33 VSS (mV)
=========================  ==============  ==============
none                       69.5            66.1
M5                         36.4            42.8
M6                         36.4            35.6
M7                         60.4            50.4
M8 and M9 with V7, V8      54.0            45.5
=========================  ==============  ==============

The register files' current rose through three 0.12 um M5 straps of each
rail, fed every 10.8 um by the core's M6, whose three straps over a file
carried 4.6 mA each up to 10.8 um to the next M7 strap (every 21.6 um).

Candidates at global route
--------------------------

Each candidate grid was rebuilt on R33's database after the shift-hold
stage and judged by the probe and by the flow's global route, before any
full run. The columns give the probe's worst cell and worst register file
for VDD and VSS, and the tracks that global routing fills above 115%
(R33: 1,888, with 1 gcell edge short of tracks).

=====================================================  ===========  ===========  ======================
Grid (pitch of each rail's straps)                     Cells (mV)   Files (mV)   Above 115%
=====================================================  ===========  ===========  ======================
R33: M5 10.8, M6 10.8, M7 21.6                         43.9 / 58.1  77.5 / 69.2  1,888
M5 2.7, M6 5.4, M7 10.8, files' M5 0.216 um            17.4 / 20.6  23.4 / 22.6  16,398, 5 edges short
M5 5.4, M7 5.4, files' own M6 every 5.4                21.6 / 24.7  20.6 / 22.6  5,300
M5 2.7, M7 5.4, files' own M6 every 5.4                17.6 / 20.1  20.4 / 20.9  12,601
=====================================================  ===========  ===========  ======================

The last two carry 0.312 um M5 straps over the files. On another placed
database of the same netlist, G2's grid read 19.0 / 19.3 mV at the cells,
19.7 / 19.6 mV at the files and 5,608 tracks above 115% (R33's grid there:
1,881).

A denser M6 everywhere overflowed global routing, since M6 is the only
horizontal layer over the macros. The grids with M6 every 10.8 um routed
globally without a short edge.

G1: M7 every 5.4 um, and a second global route
----------------------------------------------

G1 built the last grid of the table and, in ``flow/route.tcl``, routed
globally once more after the repair's incremental session, since on R33 a
full route of the repaired netlist had filled fewer tracks above 115%
(2,929 against 3,865). With G1's grid it filled more (13,312 against
9,060), and detailed routing did not converge: 151,549 violations after
its third round, 112,670 of them M6 shorts, over the lane-1 SRAMs beside
the clock trunk's channel (x = 190 to 240 um) and over the register file
column at x = 250 um. G1 was stopped there, and the second global route
was taken out again.

G2
--

G2's grid, against the flow's (pitch of each rail's straps, width):

===========================  ======================  ==========================
Straps                       Flow                    G2
===========================  ======================  ==========================
core M5                      0.12 um every 10.8 um   0.12 um every 2.7 um
core M6                      0.288 um every 10.8 um  0.288 um every 10.8 um
core M7                      0.544 um every 21.6 um  0.544 um every 10.8 um
SRAMs, M5                    0.12 um every 2.4 um    0.12 um every 2.4 um
register files, M5           0.12 um every 2.4 um    0.312 um every 2.4 um
register files, M6 and M7    the core's              own: 0.288 um every 5.4 um
                                                     and 0.544 um every 4.2 um,
                                                     joined to M8
===========================  ======================  ==========================

The register files' grid connects M4 to M5, M5 to M6, M6 to M7 (cut pitch
0.078 um) and M7 to M8, and replaces the core's straps over each file.

G2 keeps M7 at 10.8 um and gives each register file its own M5, M6 and M7
straps, joined to the chip grid's M8. With M6 straps over a file but no
M7 of its own, files that no core M7 strap of a rail crossed were left
hanging from M5 (probe: 145 mV at a file with M7 every 10.8 um).

==========================  ===============  ===============
Figure                      R33              G2
==========================  ===============  ===============
route stage, first global   1,888 above      7,058 above
route                       115%, 1 edge     115%, 0 edges
                            short            short
route stage markers         389              354
route stage setup (flow)    -132.8 ps        -161.8 ps
final setup (flow)          -61.4 ps         -116.7 ps
final TNS (flow)            -13.1 ns         -26.7 ns
final hold (flow)           +10.1 ps         +10.1 ps
design area (with macros)   72,165 um2, 71%  71,957 um2, 71%
probe, VDD worst            77.5 mV          19.8 mV
probe, VSS worst            69.2 mV          21.6 mV
sign-off ir, VDD            7.26%            2.69%
sign-off ir, VSS            8.05%            3.09%
sign-off setup at SS        -54.8 ps         -106.0 ps
sign-off hold, worst        +5.1 ps          +6.2 ps (func at FF)
==========================  ===============  ===============

``signoff run --only ir`` on G2 (1,598 s)::

    OPEN  ir           1 of 2 items passed, 1598 s
            fail drop/VSS: 3.085 % (at most 3), 21.6 mV at _135613_ (104.004, 117.18)

VDD passes at 18.9 mV, at the register file ``u_buffers.g_m2a[0]``. VSS
misses by 0.6 mV, at the macro clock leaf buffers in the channel between
the register files ``u_buffers.g_recirc[0]`` and ``[1]`` (x = 98 to 110 um),
where R33's VSS maximum also lay. VSS has 12 bumps against VDD's 20.

The probe on G2's final database with M8, M9, V7 and V8 given no
resistance reads 6.6 mV on VDD and 6.2 mV on VSS: the block's own layers
take about a third of the drop, and the chip grid's spreading from the
bumps the rest.

G2's route stage ended with 354 markers, now over the lane-1 SRAM
``g_client[4]`` beside the clock trunk's channel (x = 210 to 240 um,
y = 30 to 70 um) and over the register file column at x = 250 um. The
denser M5 takes vertical tracks in the channels between the SRAMs, where
the clock trunk and the register port's wires run north. The ECO stage
mended them all (0 markers after mending).

What was not done
-----------------

* VSS stays open at 3.09%. On G2 the probe's VSS maximum at the cells
  falls from 19.5 to 11.7 mV with M7 given no resistance, against 14.8 mV
  for M5 and 16.4 mV for M6, so M7 near the register file columns is the
  next lever. Core M7 every 5.4 um read 17.5 mV at the cells on a placed
  layout (19.3 mV with 10.8 um), but was only run in G1, together with the
  second global route, so its routing cost alone is not known.

* The route stage still ends with markers. Its cause at global route is
  horizontal overflow on M6 over the macros: after repair, global routing
  leaves the gcells over the register file ``u_counters.g_tx[0]``,
  which have 5 horizontal tracks, above their capacity, and those along
  its edges with up to 36 wires for 22 tracks. The router cannot place
  them there. A second full global route did not cure it (G1).
* Setup is worse: sign-off's slack check reads -106.0 ps at SS in
  ``func`` on 576 of 90,115 endpoints, -14.71 ns in all (R33: -54.8 ps on
  467), while every hold check in both modes is met and electrical passes.
  The worst ends are the same as before, the mesh-to-access
  realigner's FIFO read pointer into the enables of its clock gate copies.
  The tree stage already read -93.4 ps by the flow's timing (R33: -51.6 ps).
  The paths were not studied further.
* Only ``--only ir`` and ``--only slack,electrical`` were run on G2. The
  routing, drc, lvs and grid checks were not run.

G2 with the early enables and the new tree (R40)
------------------------------------------------

G2's grid was then built under the flow of run R39 (the RTL with early
clock gate enables and the clock tree cut by span), in a scratch build
from the floorplan at eight threads. Its ECO stage started at -145.0 ps on
the routed wires and its rounds stopped at -133.6 ps, TNS -48.7 ns on 1,829
ends, where R39's reached -27.1 ps; the worst end was a copy of the
arbiter's lane 1 head gate. The run was stopped in the ECO stage, and the
grid stays out of the flow until the signal tracks that it takes in the
middle band are given back.
