017: a grid for the rails and the register files
================================================

Runs G3 to G6 and R46. R45's sign-off measured a static drop of 7.30% of
VDD (51.1 mV at the register file ``u_buffers.g_a2m[1]``) and 7.56% of VSS
(53.0 mV at a macro clock leaf buffer at (108.1, 125.8) um) against 3%.
Record 014's grid G2 had read 2.69% and 3.09% on R33's layout, but cost
setup there and had not been built on R45's.

G2 on R45's layout (G3)
-----------------------

G3 built G2's grid exactly (record 014) on R45's pins stage and ran the
flow of commit 01af938 from the grid stage at 8 threads. The first global
route passed, but the repair's buffers left the incremental route above
capacity and the route stage stopped (GRT-0232)::

    M6   1459428   1309893   89.75%   6 / 0 / 147791
    17% of the die asks for more than detailed routing can fill, up to 146%
    near (228.0, 34.2) um. With 15692 tracks over 115% and 22 gcell edges
    short of free tracks

The horizontal overflow lay over the lane 1 SRAMs beside the clock
channel (x = 180 to 280 um, y = 0 to 160 um) and over the counters'
register file column at x = 250 um, where G1 had failed too.

Where the drop sits
-------------------

The grids were then compared on R45's final layout with the grid removed
and built again, using OpenROAD's ``analyze_power_grid`` with sign-off's
feed points and layer and via resistances, and OpenROAD's own power
estimate. This probe reads higher than sign-off at the register files
(68.7 mV on VDD for R45, where sign-off reads 51.1 mV), so it ranks grids
and does not replace the check. Pitches are those of each rail's straps.

======================================================  ===========  ===========
Grid on R45's layout                                    VDD (mV)     VSS (mV)
======================================================  ===========  ===========
R45: M5 10.8 um, M7 21.6 um, files on the SRAM grid     68.7         64.3
A: R45 with a grid of its own over each register file   65.5         54.2
B: A with M7 every 10.8 um                              64.6         52.8
D: A with M5 every 5.4 um                               32.3         38.6
C: A with M5 every 5.4 um and M7 every 10.8 um          29.9         33.8
E: A with M5 every 3.6 um and M7 every 10.8 um          23.6         28.1
G2: A with M5 every 2.7 um and M7 every 10.8 um         24.4         24.2
F1: C with M5 straps 0.216 um wide                      26.4         28.8
======================================================  ===========  ===========

The register files' own grid (M5 0.312 um every 2.4 um, M6 every 5.4 um,
M7 every 4.2 um joined to M8) takes them off the top of the list, and then
the cells set the maximum. Giving each layer no resistance in turn on grid
A shows where the cells' drop sits: the M1 and M2 rails take 65.5 to
34.1 mV on VDD and 54.2 to 35.2 mV on VSS, since a cell's current runs
along 18 nm rails up to 5.4 um to the next M5 strap. Halving the M5 pitch
cuts that path by half, which is grid C.

Grids C and E (G4, G5)
----------------------

G4 is grid C and G5 grid E, each run from R45's pins stage at 8 threads.

==============================  ==============  ==============  ==============
Figure                          R45             G4 (C)          G5 (E)
==============================  ==============  ==============  ==============
first global route, tracks      3,146           6,161           14,801
above 115%
gcell edges short               0               0               1
route stage                     0 markers       0 markers       stopped,
                                                                GRT-0116
route stage WNS, TNS (flow)     -149.8 ps,      -137.2 ps,      n/a
                                -82.8 ns        -57.0 ns
ECO WNS, TNS (flow)             -65.2 ps,       -43.7 ps,       n/a
                                -5.8 ns         -8.2 ns
sign-off setup at SS            -60.0 ps,       -38.3 ps,       n/a
                                176 ends        312 ends
sign-off hold, worst            +7.0 ps         +2.4 ps (FF)    n/a
sign-off drop, VDD              7.30%           3.45%           n/a
sign-off drop, VSS              7.56%           3.86%           n/a
==============================  ==============  ==============  ==============

G5 stopped at its first global route: 4,503 nets must cross the line
x = 255.9 um, where the router counts 3,369 tracks. G5 differs from G4
only in the M5 pitch, so the tracks lost across that line are most likely
those under the added via stacks from the rails to M5, whose landing pads
sit on M3 and M4. This was not traced further. Of the pitches tried, M5
every 5.4 um is the densest that routed.

``signoff run --only ir,slack,electrical`` on G4 (2,804 s)::

    PASS  electrical   13 of 13 items passed, 2222 s
    OPEN  slack        35 of 36 items passed, 2228 s
            fail setup/func/SS: -0.038283 ns (at least 0), u_arbiter.g_lane[0].head_stored[369]$_DFF_P_/QN
            to g_lane[0].u_lane.g_client[0].u_ram.u_macro/addr_in[7]; 312 of 95480 endpoints miss, by 3.365 ns in all
    OPEN  ir           0 of 2 items passed, 2804 s
            fail drop/VDD: 3.4471 % (at most 3), 24.1 mV at clkbuf_leaf_10_clk_macro (55.35, 126.09)
            fail drop/VSS: 3.856 % (at most 3), 27 mV at clkbuf_leaf_14_clk_macro (108.054, 125.82)

Both maxima are macro clock leaf buffers in the channels between the
register files, where the files' current and the buffers' share the same
straps. The worst setup class moved from the lane's peer read in cycle 3
(R45, -60.0 ps) to cycle 0, the arbiter's head register through the hash
to the client macros' addresses (-38.3 ps on 20 ends), then the
mesh-to-access realigner's FIFO read into its queue and gate enables
(-35.2 to -37.9 ps). Grid C went into the flow in commit d459467.

On G4's final layout the probe, giving each layer no resistance in turn,
puts 6 mV of its VSS maximum (33.4 mV) in the rails, 11 mV in M5, 7 mV in
M7, 4 mV in M6 and 12 mV in the chip grid's M8 and M9 with their vias.

What was not done
-----------------

* Only ``ir``, ``slack`` and ``electrical`` were run on G4. The whole
  sign-off runs on R46, below.
* The feed model and the chip grid's M8 and M9 were not changed.

Wider M5 straps (G6)
--------------------

Grid F1, C with core M5 straps of 0.216 um in place of 0.12 um, read 3.5
to 5 mV less than C in the probe. G6 built it from R45's pins stage at 6
threads. Its first global route left 8,652 tracks above 115% (G4: 6,161),
and its route stage ended with 66 markers and -277.0 ps of setup, TNS
-191.1 ns, by the flow's timing (G4: 0 markers, -137.2 ps, -57.0 ns). It
was stopped in the ECO stage, and its drop was not measured by sign-off.

Run R46
-------

R46 is ``make signoff`` from a clean checkout of commit d459467, whose
flow carries grid C. Its rebuild at 8 threads wrote the same grid, placed,
tree, route, ECO and final DEFs as G4 (same SHA-256 at every stage), so
G4's figures above stand for it.

==============================  ======================  ======================
Figure                          R45                     R46
==============================  ======================  ======================
sign-off setup at SS, TT, FF    -60.0, -5.6, +6.9 ps    -38.3, +67.2, +90.9 ps
sign-off hold, worst            +7.0 ps                 +2.4 ps (func, FF)
sign-off drop, VDD and VSS      7.30%, 7.56%            3.45%, 3.86%
clock insertion at SS           325.3 to 375.4 ps       326.7 to 390.9 ps
clk skew at SS and FF           50.1, 34.7 ps           64.2, 42.4 ps
port registers at SS            329.0 to 365.9 ps       329.9 to 372.3 ps
hold buffers, SLVT              4.19%, 15.73%           4.60%, 20.54%
utilization of the core         72.0%                   72.4%
==============================  ======================  ======================

The clock report now misses at SS: 138 clk registers over 380 ps, the
latest 390.9 ps, and 64.2 ps of skew. The tree is built the same way, but
on the placement that came with the new grid its sinks moved by -29 to
+53 ps against R45's (mean +4.2 ps). The 138 late sinks read 352.2 ps on
average in R45, at most 374.0 ps, and sit in the mesh-to-access result
queue, its realigner, the lanes and the mesh parser. R45's pass was
within 4.6 ps of the cap, so the tree builder's own tree, near 345 ps
before any pad, leaves the window with little room (record 015). At FF
the skew is met (42.4 ps).

``make signoff`` ended with 5 of its 8 checks passed: the sign-off
command (ir and slack open) and the clock report failed, and so did the
equivalence check, which stopped without an answer because the disk was
full when the checker wrote its certificate. Once scratch builds were
removed, ``make equivalence EQ_STAGE=final`` on the same database passed
in 27 s. The cell shares, utilization, scan shift and four-state reset
check passed (``017-make-signoff-excerpt-r46.txt``).

``make handoff RUN=R46 RUN_COMMIT=d459467`` and ``make check-views``
pass on R46. ``make known-risks`` gives 4.60% of hold buffers and the
worst payload hop at -1.7 ps (the mesh-to-access realigner's queue into
the access port, 282.9 um).
