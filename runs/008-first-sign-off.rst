First whole sign-off
====================

The first whole ``signoff run`` judged the R3 layout: the netlist of commit
e2b8c41 placed and routed by the flow of commit a22bc41, with the ECO stage,
fill, the final database, GDS and both timing views, routed with 11,773
markers left. It ran with ``-j 4`` beside the layout runs of record 007, and
ended with the session before it wrote ``runs/signoff.csv``.

Results
-------

======================  ======  ===================================================================
Check                   Result  Figure
======================  ======  ===================================================================
lock, design, size      pass
bench                   pass    15 of 15 items, 1000 beats a kcycle
coverage                pass    3 of 3 items
equiv                   pass    routed netlist against the synthesized one, scan_en and test_mode 0
gatesim                 pass    22 of 22 items on the routed netlist
grid, power, corners,   pass
parasitics
structure               fail    lockup latch, 40 reserved inputs and 24 scan_out ties unlisted
crossings               fail    84 crossings of the register port with no entry
rtl                     error   its front end was killed (exit -9) after 710 s
placement               fail    6 cells 32.4 um from a tap (30 um at most)
lvs                     fail    839 shorts in the trace of the routed wires
electrical              fail    96 pins over the slew limit, 1 over the load limit
slack                   fail    setup -111.3 ps, output -67.3 ps, hold -0.3 to -30.7 ps
macros                  pass    11 of 11 items
ir                      fail    16.9% on VDD, 21.4% on VSS, against 3%
drc                     fail    spacing on M2 to M7 and V4 to V6 in 215 of 1,073 windows
mutants                 fail    28 of 30 caught; failed only on the pending row it still had
======================  ======  ===================================================================

Lines from the report::

    fail setup/func/SS: -0.11126 ns (at least 0),
      g_lane[1].u_lane.stage1_client_macro[1]$_DFF_P_/QN to
      g_lane[1].u_lane.client_entry[54]$_DFF_P_/D; 1723 of 90115 endpoints miss
    fail output_setup/func/SS: -0.067314 ns (at least 0),
      u_egress.u_mesh_port.tuser[24]$_DFFE_PP_/QN to mesh_out_tuser[24]
    fail hold/shift/FF: -0.026317 ns (at least 0), 45 of 90111 endpoints miss
    fail shorts: 839 shorts: VDD to _000342_ to _000509_ to _001157_, ...
    fail slew/func/SS: 96 pins over; worst _122793_/B 0.6431 ns (at most 0.32)
    fail drop/VDD: 16.901 % (at most 3), 118 mV at u_buffers.g_recirc[1].u_rf.u_macro
    fail drop/VSS: 21.425 % (at most 3), 150 mV at clkbuf_leaf_10_clk_macro
    fail rule/M6.S.2: 432 of 'Min. horizontal spacing between M6 : 40nm' at (183.25, 199.76)

Diagnosis and what followed
---------------------------

* The shorts, the slew misses and much of the setup miss sit on the router's
  markers: the run judged a layout that does not route clean. Record 007
  gives the floorplan steps that followed.
* The 24 drivers on ``scan_out`` came from the RTL's tie buffer, whose net
  kept the port's name after the stitch; the stitch now removes it.
* The register port's crossings are now listed in ``signoff/mtf.toml``:
  the two resets, the request, acknowledge and ready levels through
  synchronizers, and the held address, data and response as qualified by
  them. Not yet judged by a run.
* The static drop is fed at one bump of each rail in every 86.4 um square,
  on M9 straps that the kit makes resistive. Its 17 to 21% is the largest
  miss of the run; the grid above M6 needs denser or wider straps, or the
  chip more bumps, and that has not been tried.
* The DRC markers cluster where the router left its own, near (183, 198) um.
* The cells far from a tap sat in the 2 um strip between the south band and
  a register file; the register files now stand 6 um from the bands and taps
  are 20 um apart.

The clock report on the same layout (``make clock-report`` at the slow
corner) measured the bulk of the 42,445 register pins at 330 to 380 ps, the
port registers at 337.3 to 367.4 ps, but 586 sinks above 380 ps (at most
439.6 ps) and 134.0 ps of skew. The hold-buffer share was 4.85% and SLVT
15.4% of instances (``make cell-shares``).

Not run or not judged
---------------------

When this record was written the run had reported everything above after
3 hours, beside the layout runs, and had not yet reported the routing check,
the SDC checks or the levels, nor written its figures to runs/signoff.csv. Mutants and coverage
figures in the README come from the bench's own ``--only`` runs.
