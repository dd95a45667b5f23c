Egress port regions, shift-mode hold and floorplan trials
=========================================================

Run R12 rebuilt commit 58ada90 from an empty build folder on a new machine
and reproduced run R10 exactly: +1.61 ps after detailed placement, -55.5 ps
and +9.9 ps after the clock tree, 2,375 router markers and -148.1 ps at the
route stage, -70.9 ps by the ECO stage's own estimate. Runs R13 to R21 tried
one change each from R12's stages. Run R22 is the committed flow of commit
0f731d2, built whole with eight threads; it equals R17 at every stage, so
the thread count of six or seven that R17 used did not move it. R22 was
judged by ``signoff run --only`` in groups, each with its own output folder
(listed below); no whole run was made on it.

Mesh outputs and the egress port regions (R15 to R17)
-----------------------------------------------------

At R12's route stage most of the worst setup ends were mesh outputs
(``mesh_out_tdata[101]`` at -95.1 ps, ``mesh_out_tkeep[31]`` at -82.9 ps),
behind a realigner register at -118.6 ps.
The path of ``mesh_out_tkeep[31]`` starts at its register at x = 123.7 um,
while the pin stands on the east edge at x = 367.2 um; three INVx2 repeaters
with 17.6 to 19.1 fF each, slews of 107 to 127 ps, and the port buffer take
270 ps of the 340 ps budget. All 645 registers of ``u_egress.u_mesh_port``
sat between x = 108.9 and 135.6 um. The global placement stage pulls each
port register to its pin, but it followed an output back through one
inverter only, and timing-driven placement had put a chain of three
repeaters there, so the register stayed.

* R15 followed the chain back to the register. The output registers moved
  to the pins but the port's skid registers and ready logic stayed behind,
  and detailed placement read -118.0 ps (worst from ``mesh_out_tready`` to
  the output registers' enables).
* R16 kept the mesh port's registers in a region along the east edge (the
  middle band's height, 30 um wide): -21.8 ps after detailed placement; the
  access port, which shares its feed, was drawn east up to x = 243 um.
* R17 kept each egress port in a region along its own edge and repaired
  hold in the shift mode (below): +21.9 ps and no failing end after
  detailed placement (R12: +1.6 ps), -51.9 ps and -0.6 ns of total setup
  slack after the tree (R12: -55.5 ps and -28.4 ns), 2,091 router markers
  with -104.1 ps, -23.7 ns and +0.6 ps of hold at the route stage (R12:
  2,375, -148.1 ps and -101.6 ns), and 1,653 markers with -43.3 ps and
  +9.4 ps after the ECO.

The rest of R17's misses after the ECO (263 ends by the stage's own
extraction) are spread over clock gate enables of the realigners and the
mesh-to-access head FIFO (to -43.4 ps), write data and addresses of the
macros (-34.7 ps), the lanes' checksum stages (-34.0 ps) and the
fragmenter (-31.4 ps). The worst, ``u_payload_m2a.u_realign.u_a_gate``,
has ten levels of logic from ``fifo_read`` and nine repeaters to its gate,
whose clock arrives 108 ps before the launching register's. The ECO's
repair stopped after resizing 54 cells because further steps cost more
area than their gain was worth.

Shift-mode hold
---------------

In shift both clocks are one domain, so the register port's paths from clk
registers into mgmt_clk registers get a hold check; the whole run on R10
read -12.7 to -16.5 ps there. A new stage after the tree reads it under
the shift constraints and repairs hold: -10.9 ps before and +10.0 ps after,
at placement estimates.

Trials that were not kept
-------------------------

* R13 turned the register files of each pair back to back, each pin edge
  facing the open band. Global routing failed (GRT-0116): 12% of the die
  asked for more than it can hold, up to 147% near (254.2, 110.6) um, and
  4,849 nets had to cross x = 270.8 um over 3,509 tracks. The two files of
  a pair hold halves of one word, so their address, control and data
  logic must reach both.
* R14 widened the register files' pin channel from 12 to 18 um: 3,868
  router markers and -176.3 ps at the route stage.
* R18 split clock gates into groups of at most 16 registers instead of 32:
  -69.0 ps and -4.0 ns after the tree, and the mean register latency rose
  from 336.6 to 353.9 ps; stopped.
* R19 let the detailed router slide wires off the tracks
  (``-spread_off_track``): the same counts as R12 at every iteration, 2,375
  at the end.
* R20 priced a percent of the period at ten percent of area in the ECO
  stage (area priced at 10 in the repair's settings): -41.9 ps and 1,599
  markers against -43.3 ps and 1,653; the repair still stopped after 53
  resized cells. Not kept.
* R21 put the M7 straps every 10.8 um instead of 21.6 um to feed the middle
  band: 3,202 router markers and -257.2 ps at the route stage; stopped.

Router markers
--------------

Of R22's 1,653 markers after the ECO, 1,137 are on M4 (metal spacing,
shorts and end-of-line rules), most where signal wires meet a register
file's M4 supply stripes at its pin edge. The register files' signal pins
are 24 nm squares at the edge, 0.144 um apart, and the supply stripes
start 24 nm inside the edge, so a pin in line with a stripe leaves no room
for a wire end that sticks out. The supply markers sit at one file of four
pairs (pin edges at x = 45.3, 109.5, 269.0 and 322.2 um); the other twelve
files have none. Neither the strap positions near the edges nor the track
offsets of the pins separate the four from the rest, and a wider channel
moved the markers to other files (R14), so the cause is taken to be the
crowding at those pin edges rather than their geometry.

Static IR drop
--------------

``signoff run --only ir`` on R12 (the R10 layout) wrote each node's voltage.
The worst VDD drop, 51.3 mV, is at the supply pins of register file
``u_buffers.g_a2m[1]``; next come the macro branch's clock leaf buffers and
the flops in the 12 um channel between the recirculation buffer's files
(47 mV at (107.9, 126.1) um). Taken over 20 um squares, the middle band
reads 20 to 51 mV and the macro bands 5 to 21 mV. The middle band carries
the datapath, the register files and the clock tree, and its current has
to climb from the M1 and M2 rails through M5 and M6 straps 10.8 um apart
and M7 straps 21.6 um apart; a denser M7 grid cost too much routing (R21).

The rtl check
-------------

``signoff run --only rtl`` on R12, alone on the machine, stopped in its own
front end: Yosys reading the RTL with read_slang, flattening it and mapping
its memories grew past 45 GB of the machine's 47 GB in ten minutes and was
stopped before it compared anything. The check is listed as a tool item;
The equivalence checker's proof of the routed netlist against the RTL stands in, and it
passed on R22's ECO stage in 90 s.

Results on R22
--------------

R22 took the committed flow of commit 0f731d2 to the final database, GDS
and both timing views. ``--only`` with slack, electrical, corners and
parasitics (the clocks, constrained, exceptions and sdc checks of the same
run were stopped in their audits) read
setup -35.7 ps at SS in ``func`` (143 of 90,115 endpoints, -1.54 ns in
all), every hold check met (worst +8.7 ps at FF in ``shift``), the output
budgets met, and ten pins over the 320 ps slew limit at SS (worst 0.392 ns).
``--only lvs,routing`` read 155 shorts in the LVS trace and 1,680 routing
violations, ``--only drc`` 37 spacing markers, and
``--only ir`` 7.28% on VDD and 7.12% on VSS. The ECO stage then got ``repair_design`` ahead of its
timing repair (commit 70c3da7), which resized 6 cells and added 11 buffers
for the 12 slew misses that the stage itself saw on the routed wires.

R23 is that commit's flow, built with seven threads in a separate build
folder and judged group by group; ``runs/010-sign-off-report-excerpt.txt``
holds the lines of each report:

========================  ====================================================
Group                     R23
========================  ====================================================
slack                     setup -40.9 ps at SS (144 endpoints, -1.58 ns in
                          all); hold and every port budget met in both modes
electrical                one pin over the slew limit at SS (0.325 ns)
lvs                       138 shorts, one joining VDD and VSS through signal
                          nets at a register file's pin edge
drc                       36 markers in seven spacing rules, M4 to M7 and V4
                          to V6
ir                        7.28% on VDD (50.9 mV at ``u_buffers.g_a2m[1]``),
                          7.12% on VSS (49.8 mV at ``u_counters.g_rx[1]``)
routing                   1,648 violations in 25 rules, 1,105 of them on M4
                          at the register files' pin edges
clocks                    pass (16 items); constrained (19), exceptions (3)
                          and sdc (21) pass too
========================  ====================================================

``make clock-report`` on R23: clk registers 326.3 to 436.7 ps (11 sinks
above 380 ps, three of them at 436.7 ps behind one clock gate copy of lane
1, ``u_entry_gate.u_icg_split2``, whose five leaf buffers stand up to 50 um
from it), macro clock pins 306.8 to 325.3 ps, port registers 333.0 to
354.8 ps, skew 129.8 ps. ``make cell-shares``: hold buffers 4.19% of cell
area, SLVT 14.78% of instances, 70.4% of the core filled. ``--only clocks,constrained,exceptions,sdc -j 2`` on R23 passed all four
(16, 19, 3 and 21 items) after 7,523 s, most of it in the per-corner
constraint audits on one core each.

The slew repair cost 5.2 ps of setup against R22 and took nine of the ten
slew misses away; it is kept because the slack miss is of the same size
either way and comes from logic depth, while the slew miss went from ten
pins to one.

CI
--

``.ci/run`` in a fresh clone of commit b51e8d0 with an empty HOME passed in
908 s: the sign-off checks of the sources (design, bench, coverage,
mutants; lock is not applicable without the locked limits beside the
clone), the flow through detailed routing with the same 2,091 markers and
-104.1 ps as R23, the floorplan and scan check, the routed layout check,
equivalence of the routed netlist (cones 1 s, folded netlist 29 s), the scan
shift of the 24 routed chains and the four-state reset check. The early
sign-off on R23's placed layout passed lock, placement, exceptions,
constrained and sdc.

Next steps
----------

* Router markers: the supply markers sit at one register file of four
  pairs. Moving only those files by a few tracks, or turning the pairs so
  that their pin edges face the band's centre, is untried.
* Setup: the realigners' slot gates and the head FIFO's entry gates take
  their enables through ten to twelve levels of logic and then across the
  band; registering part of that logic is an RTL change, which the failing
  sign-off figure would justify after RTL freeze.
* Clock: one clock gate copy of lane 1 drives leaf buffers up to 50 um away;
  splitting gate groups by distance as well as by count would bound that.
* IR drop: the middle band needs more metal between M2 and M8 that the
  router can spare, for example straps over the register files and their
  channels only.
