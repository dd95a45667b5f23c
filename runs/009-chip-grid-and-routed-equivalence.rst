Chip grid, routed equivalence and the second whole sign-off
============================================================

Run R10 is the committed flow of commit 18a00a8 (built from the working tree
that became that commit), taken through the ECO stage, fill, the final
database, GDS and both timing views, and judged by one whole ``signoff run``
with ``--record`` (``-j 4``). Run R11 tried sparser supply straps over the
register files and was stopped. CI (``.ci/run`` in a fresh clone of commit
8f87936 with an empty HOME) rebuilt the same layout from scratch.

Chip grid
---------

Record 008 read 16.9% static drop on VDD and 21.4% on VSS with one 1.6 um M8
and M9 strap of each rail every 43.2 um. The average drop was 9%, so most of
it lay in the top layers between the bumps, not at the cells: at 0.42 W on
0.10 mm2, M8 and M9 at 0.40 ohm a square give about 5 ohm a square over the
strap mesh, which puts roughly 100 mV within a bump's reach. The deck allows
at most 2 um of width on M8 and M9, so R10 puts a 1.6 um strap of each rail
every 5.4 um on both layers instead (59% of each layer), and each bump is
modelled as the crossings of its rail's straps under a 16 um pad
(``scripts/power_sources.py``, 154 VDD and 108 VSS feed points). The run
table's R10 row and the README give the drop that the whole run measured.

Register file straps (R11)
--------------------------

After R10's route the router named the straps over the register files as
the cause of its markers (DRT-9984: "thin out the supply straps that cross
them", most over ``u_counters.g_rx[1]``). R11 gave the register files one
pair of M5 straps every 4.8 um instead of 2.4 um. Its detailed route was
worse at every comparable pass (15,266 violations at pass 48 against
13,983 at R10's pass 16; 3,416 after the fifth iteration against R10's
final 2,375), so it was stopped and the change reverted. The markers sit
where both register files of a pair face one 12 um channel, and the next
floorplan step is to turn one file of each pair, so that each faces its own
logic, or to widen the channels; neither was tried.

Routed equivalence
------------------

The equivalence check of the routed stage had ended inconclusive (45,919 registers without
partner). The placed netlist proved in 56 s and the tree stage's did not, and
a copy of the routed netlist with the 1,141 clock gate copies merged by hand
into their originals proved in about two minutes, so the copies were the
only obstacle; ``cloned_gates: allow`` and ``clock_gates: as_enables`` did
not help. The netlist script in ``tools/`` now writes the combinational cones
before each copy's enable, test enable and clock pins and before its
original's as two netlists, which the checker proves equal first, and then folds
the copies. Comparing the cones by structure alone had left 57 copies whose
enables repair had rebuilt differently; the proof takes them all. On R10's
ECO stage the cone proof took 1 s (3,423 pins, 1,589 and 3,410 cells) and
the folded netlist proved equal to the RTL in 65 s. The cone proof failed on
a copy of its netlist with one enable inverted.

Results of the whole run on R10
-------------------------------

The figures below are from the whole run's report; ``runs/signoff.csv``
holds the recorded lines.

======================  ======  ===================================================================
Check                   Result  Figure
======================  ======  ===================================================================
lock, design, size      pass
bench, coverage         pass    1000 beats a kcycle
equiv, gatesim          pass    routed netlist; 22 of 22 gate-level items
grid, power, macros,    pass    power 415 mW
parasitics, corners,
sdc, mutants
structure, crossings,   fail    only on the pending rows of run R3, which these fixes left; removed
placement
rtl                     open    its front end killed by the memory limit beside the rest of the run
lvs                     open    211 shorts
electrical              open    6 pins over the slew limit, worst 0.348 ns against 0.32
slack                   open    setup -52.5 ps, output -24.6 ps, hold in shift -12.7 to -16.5 ps
ir                      open    7.33% on VDD, 7.47% on VSS, against 3%
drc                     open    spacing on M4 to M6 at the router's markers
routing                 open    the router's markers, e.g. 31 corner spacing on M4
======================  ======  ===================================================================

Lines from the report::

    fail setup/func/SS: -0.052472 ns (at least 0),
      u_payload_m2a.u_realign.fifo_read[1]$_DFFE_PP_/QN to
      u_payload_m2a.u_head_fifo.g_entry[0].u_gate.u_icg/ENA; 900 of 90115 endpoints miss
    fail output_setup/func/SS: -0.024603 ns (at least 0),
      u_egress.u_mesh_port.tkeep[31]$_DFFE_PP_/QN to mesh_out_tkeep[31]; 93 of 703 endpoints miss
    fail hold/shift/FF: -0.016477 ns (at least 0),
      u_reg_cdc.held_wdata[1]$_DFF_P_/QN to u_reg_cdc.request_data[1]$_DFF_P_/D; 41 of 90111 miss
    fail slew/func/SS: 6 pins over; worst rebuffer765/A 0.348 ns (at most 0.32)
    fail shorts: 211 shorts: VDD to _043217_ to _043222_ to _043227_, ...

Diagnosis
---------

* The worst setup paths end at clock gate enables. The head FIFO's gate
  clock arrives at 249 ps against 348 ps at the launching register, the
  gate needs 84 ps of setup at SS, and the enable reaches the gate's copies
  through eight inverters that repair put on its fanout (185 ps). Copying
  the enable's register for each group of gate copies, or a later clock at
  the gates, are the candidates; neither was tried.
* The hold misses are in the ``shift`` mode only, on the register port's
  held write data into the request register, a path that the scan flops'
  data pins keep timed while shift selects their scan inputs.
* The LVS shorts and the slew misses sit on the router's 1,908 markers
  after the ECO stage.

The clock report on R10 (``make clock-report`` at SS) measured the port
registers at 324.7 to 355.0 ps and the registers at 303.2 to 401.7 ps, with
31 sinks above 380 ps (14 in the m2a realigner, 10 in the lanes) and 98.4 ps
of skew over registers and macro clock pins (the macro pins at 308 to
322 ps). ``make cell-shares``: hold buffers 4.39% of cell area, SLVT 15.24%
of instances, 70.5% of the core.

CI
--

``.ci/run`` in a fresh clone of commit 8f87936 with an empty HOME passed in
1,793 s: the sign-off checks of the sources, the flow to detailed routing
(2,375 router markers and -148.1 ps of route-stage setup, both listed in
``signoff/pending``), the floorplan and scan check, the early sign-off on
the placed layout, equivalence of the routed stage (cones 1 s, folded netlist
62 s), the scan shift through the 24 routed chains (65 s) and the
four-state reset check (1,868 checks, none unknown).
