Whimbrel-MTF release notes
==========================

Release 1.5
-----------

Release 1.5 is commit be69b03 and run R51, which ``make signoff`` built on
that commit. Its RTL and layout are those of release 1.4. The block is
**not signed off**: the sign-off command ends ``SIGNOFF OPEN`` with 26
checks passed and two open, both listed in ``signoff/pending``. The static
IR drop reads 3.29% on VDD and 3.41% on VSS against 3%, and the electrical
check finds no buffer at the input port ``mesh_out_tready``. Setup, hold,
power, the clock report and the project's other checks (cell shares,
utilization, scan shift, equivalence, four-state reset) pass. The hand-off
views in ``build/mtf/handoff/`` are made by ``make handoff RUN=R51
RUN_COMMIT=eca63ce`` on that build, and ``make check-views`` passes on them.
The views equal release 1.4's but for the run that the manifest and the
clock report name.

Changes since release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* The specification's limits have no macro power entry, so sign-off counts
  each macro at its Liberty power (4.08 mW for a 256x128 and 8.09 mW for a
  128x64), and its power and ir checks judge the block.
* The project's own static drop check is gone from ``make signoff``, which
  now runs eight checks.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ======================  ==============================
Figure                              Target                  Run R51, release 1.5
==================================  ======================  ==============================
setup at SS, TT and FF (func)       0 ps                    +1.6, +52.0 and +66.9 ps
hold, both modes, all corners       0 ps                    +5.1 ps
clock insertion at most (SS)        380 ps                  373.5 ps
skew over flops and macro pins      60 ps                   53.8 ps SS, 32.2 ps FF
port registers (SS)                 320 to 380 ps           328.5 to 359.4 ps
mgmt_clk sinks (SS)                 320 to 380 ps           350.6 to 372.4 ps
power at TT, workload run           no limit                319.0 mW (243.4 mW of macros)
static IR drop, VDD and VSS         3%                      3.29% and 3.41%
hold buffers, SLVT instances        under 7%, at most 35%   3.64%, 14.10%
utilization of the core             under 78%               71.2%
router markers, DRC, LVS            none                    none
port buffers                        at every input port     all but ``mesh_out_tready``
throughput                          1000 beats a kcycle     1000
==================================  ======================  ==============================

Every figure through a macro is an estimate, because the macros have a
typical view only. The run's record is
``runs/022-sign-off-power-and-drop.rst`` with the excerpts beside it.

Open items of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

* Static IR drop: 3.29% on VDD and 3.41% on VSS against 3%, at macro clock
  leaf buffers in the channels (``mtf:ir``).
* ``mesh_out_tready`` has no port buffer, which sign-off's electrical check
  fails (``mtf:electrical``).
* Hold is met with +5.1 ps at FF and setup at SS with +1.6 ps, little margin
  for flat chip timing.
* The route stage reads -167.0 ps of setup by the flow's timing, which the
  timing ECO mends (listed for CI's routed check).
* Sign-off's mutants leave the same four survivors as in releases 1.3 and
  1.4, with no better test yet (record 021).

Release 1.4
-----------

Release 1.4 is commit 926fa70 and run R50, which ``make signoff`` built on
that commit. The block is **not signed off**: the sign-off command ends
``SIGNOFF FAIL`` with 24 checks passed. Its power and ir checks did not run,
because the limits of this release set each macro's added power to 0 mW,
and the command takes only an added power above zero (a macro with no entry
is counted at its Liberty power, which is what the limit meant). The
project's own static drop check, run in their place, read 3.19% on VSS
against 3%. The design check fails on a file
that the testbench writes for the activity trace, since moved out of the
testbench (commit f09db52), and the electrical check on one input port,
``mesh_out_tready``, that meets logic with no buffer. Setup,
hold and the clock report meet, and the project's other checks (cell
shares, utilization, scan shift, equivalence, four-state reset) pass. The hand-off
views in ``build/mtf/handoff/`` are made by ``make handoff RUN=R50
RUN_COMMIT=eca63ce`` on that build, and ``make check-views`` passes on them.
Use this release in place of release 1.3, whose RTL has the fault below.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* Every beat that the payload path takes frees the beats before it, and the
  beat itself unless the next piece of a fragmented frame can start there
  (commit d2872e4). In release 1.3 the pieces of a fragmented frame freed
  nothing until the last one. Where an access frame received far past its
  stated end waited for ``acc_out`` and the frame behind it was cut into
  pieces, its extra beats and the pieces' beats filled the buffer, and
  ``acc_in`` stopped for good after the first piece. The testbench run
  ``lengths`` has a fifth group for this, which fails on release 1.3's RTL.
* The clock trim stage takes pads out of a clock whose routed sinks lie
  above the aim (commit eca63ce). The layout of the mended RTL put the
  ``mgmt_clk`` registers at up to 392.2 ps, and one pad fewer brings them
  to 350.6 to 372.4 ps.
* The specification's limits add no power to the macros' Liberty power
  (4.08 mW for a 256x128, 8.09 mW for a 128x64), but wrote that as an added
  power of 0 mW, which the sign-off command does not take. Its power and ir
  checks therefore did not run, and ``make signoff`` ran the project's own
  check of power and static drop at the workload's activity in their place.
* Together: setup at SS from -13.9 ps on 4 endpoints to met (+1.6 ps), hold
  from +3.9 to +5.1 ps, no router marker at the route stage, and static drop
  at 2.91% on VDD and 3.19% on VSS by the own check at 325 mW.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ======================  ==============================  ==============================
Figure                              Target                  Run R50, release 1.4            Run R49, release 1.3
==================================  ======================  ==============================  ==============================
setup at SS, TT and FF (func)       0 ps                    +1.6, +52.0 and +66.9 ps        -13.9, +40.4 and +51.0 ps
setup endpoints missed at SS        none                    none                            4 (-0.036 ns in all)
hold, both modes, all corners       0 ps                    +5.1 ps                         +3.9 ps
clock insertion at most (SS)        380 ps                  373.5 ps                        371.8 ps
skew over flops and macro pins      60 ps                   53.8 ps SS, 32.2 ps FF          57.0 ps SS, 35.5 ps FF
port registers (SS)                 320 to 380 ps           328.5 to 359.4 ps               324.7 to 348.9 ps
mgmt_clk sinks (SS)                 320 to 380 ps           350.6 to 372.4 ps               up to 372.0 ps
static IR drop, VDD and VSS         3%                      2.91% and 3.19% (own check)     3.78% and 3.49%
hold buffers, SLVT instances        under 7%, at most 35%   3.64%, 14.10%                   3.45%, 17.97%
utilization of the core             under 78%               71.2%                           72.0%
power at TT, workload run           no limit                325 mW (243 mW of macros)       429 mW (352 mW of macros)
router markers, DRC, LVS            none                    none                            none
port buffers                        at every input port     all but ``mesh_out_tready``     all
throughput                          1000 beats a kcycle     1000                            1000
==================================  ======================  ==============================  ==============================

Every figure through a macro is an estimate, because the macros have a
typical view only. The run's record is
``runs/021-pieces-behind-long-frames-and-the-macro-power.rst`` with the
excerpts beside it.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* Sign-off's power and ir checks did not run, because the limits set an
  added macro power of 0 mW, which the command does not take. Release 1.5
  takes the entry out and is judged by both.
* Static IR drop by the own check: 3.19% on VSS against 3%, at a macro clock
  buffer; VDD meets with 2.91%.
* Hold is met with +5.1 ps at FF and setup at SS with +1.6 ps, little margin
  for flat chip timing.
* The route stage reads -167.0 ps of setup by the flow's timing, which the
  timing ECO mends (listed for CI's routed check).
* ``mesh_out_tready`` has no port buffer, which sign-off's electrical check
  fails (``mtf:electrical``).
* The design check failed on the activity trace in the testbench top, which
  has since been taken out of it (commit f09db52). Release 1.5 passes the
  check.
* Sign-off's mutants leave the same four survivors as in release 1.3, with
  no better test yet (record 021).

Release 1.3
-----------

Release 1.3 is commit 9248986 and run R49, which ``make signoff`` built on
that commit. The block is **not signed off**: the sign-off command ends
``SIGNOFF OPEN`` with 26 checks passed and setup and static IR drop open,
listed below and in ``signoff/pending``. The project's own checks (clock
report, cell shares, utilization, scan shift, equivalence, four-state reset)
pass. The hand-off views in ``build/mtf/handoff/`` are made by ``make
handoff RUN=R49 RUN_COMMIT=9248986`` on that build, and ``make check-views``
passes on them. Use this release in place of release 1.2, whose RTL has the
faults listed below.

Changes since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Frames of any received length (commit 3ad000d). A frame behind one of
  exactly 128 beats was read from the wrong place in its buffer, so it left
  with another frame's bytes or stopped ``mesh_in`` for good. Beats received
  past a frame's stated end held the buffer until about 122 of them stopped
  the ingress, and a mesh host frame longer than the 128-beat buffer never
  left. Each frame's start is now the write pointer at its first beat, the
  beats past the stated end are read and dropped up to the frame's last
  beat, and a mesh host frame is read up to its own last beat.
* An inner IPv4 total length under 20 no longer passes the fragmentable
  test (commit ac14b8d). Such a frame over the path MTU goes to the host
  with ``MTU_EXCEEDED``, where release 1.2 sent 47 pieces of bytes from
  past the frame.
* The untagged outer IPv4 destination of a mesh frame cut inside it reads
  the missing bytes as zeros (commit 1bb1187), so its outcome no longer
  depends on the frame before it.
* The hand-off ``mtf_func.sdc`` and the Liberty models are written in
  sign-off's ``func`` mode, with ``test_mode`` and ``scan_en`` held at 0,
  and ``make check-views`` compares them with the flat block in that mode
  (commits dc52b50 and a9bfc27). Release 1.2's views kept both pins free.
* The ``shift`` constraints time ``rst_n`` and ``mgmt_rst_n`` as inputs,
  with hold checked, since ``test_mode`` takes them past their
  synchronizers (commit 5bb7b2b).
* The clock ECO judges each trial against the lower of its floor and the
  earliest sink, so that an early macro clock pin no longer stops every
  trial (commit 9248986).
* The interface guide corrects the edge at which a reset acts and the point
  at which each counter takes a frame, and fills the gaps that a testbench
  would meet (merge 95c0eb0). The testbench has a twelfth run,
  ``lengths``, that fails on release 1.2's RTL and passes on this one.
* Together: sign-off setup at SS from -26.7 ps on 28 endpoints to -13.9 ps
  on 4, with every internal path met; hold +3.9 ps; the drop on VDD from
  3.33% to 3.78% and on VSS from 3.61% to 3.49%.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ======================  ==============================  ==============================
Figure                              Target                  Run R49, release 1.3            Run R48, release 1.2
==================================  ======================  ==============================  ==============================
setup at SS, TT and FF (func)       0 ps                    -13.9, +40.4 and +51.0 ps       -26.7, +31.6 and +41.0 ps
setup endpoints missed at SS        none                    4 (-0.036 ns in all)            28 (-0.32 ns in all)
hold, both modes, all corners       0 ps                    +3.9 ps                         +3.6 ps
clock insertion at most (SS)        380 ps                  371.8 ps                        374.2 ps
skew over flops and macro pins      60 ps                   57.0 ps SS, 35.5 ps FF          56.8 ps SS, 41.4 ps FF
port registers (SS)                 320 to 380 ps           324.7 to 348.9 ps               338.7 to 365.8 ps
static IR drop, VDD and VSS         3%                      3.78% and 3.49%                 3.33% and 3.61%
hold buffers, SLVT instances        under 7%, at most 35%   3.45%, 17.97%                   3.82%, 16.89%
utilization of the core             under 78%               72.0%                           71.8%
power at TT, workload run           no limit                429 mW (352 mW of macros)       432 mW (352 mW of macros)
router markers, DRC, LVS            none                    none                            none
throughput                          1000 beats a kcycle     1000                            1000
==================================  ======================  ==============================  ==============================

Every figure through a macro is an estimate, because the macros have a
typical view only. The run's record is
``runs/020-frames-of-any-length-and-the-hand-off-mode.rst`` with the
excerpts beside it.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at SS: -13.9 ps on 4 of 95,738 endpoints, met at TT and FF. All
  four run from ``mesh_out_tready`` into the enables of the mesh egress
  port's data registers.
* Static IR drop: 3.78% on VDD and 3.49% on VSS against 3%, at clock
  buffers, judged at sign-off's 429 mW, which counts 352 mW for the macros
  where the specification counts 108 mW (``signoff/pending``,
  limits_macro_mw).
* Hold is met with +3.9 ps at FF, little margin for flat chip timing.
* The route stage leaves 131 router markers on M6 over a lane 1 client
  macro, which the clock ECO stage's marker repair clears (listed for CI's
  routed check).
* Sign-off's mutants leave four survivors, two of them in the realigner,
  with no better test yet (record 020).

Release 1.2
-----------

Release 1.2 is commit f24722e and run R48, which ``make signoff`` built on
that commit. The block is **not signed off**: the sign-off command ends
``SIGNOFF OPEN`` with 26 checks passed and setup and static IR drop open,
listed below and in ``signoff/pending``. The project's own checks (clock
report, cell shares, utilization, scan shift, equivalence, four-state reset)
pass. The hand-off views in ``build/mtf/handoff/`` are made by ``make
handoff RUN=R48 RUN_COMMIT=f24722e`` on that build, and ``make check-views``
passes on them. The RTL has not changed since release 1.0.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Every layout stage runs at the layout tool's high effort (commits e3fdaf1
  and f24722e). The same netlist met setup after placement and after the
  tree, where release 1.1's missed by 30.7 and 47.6 ps, and after the
  timing ECO 31 registers missed on the extracted wires against 89
  (record 019).
* The timing ECO first takes the delay cells off the paths that miss setup
  on the extracted wires and routes their nets again, and its repair then
  puts hold back where the wires need it (commit f24722e). Hold repair
  behind the tree had put shared delay cells where a register's net splits
  towards several macros, and setup at the macros paid for them. The worst
  end after the ECO came from -45.5 to -33.2 ps in the flow's timing.
* Together: sign-off setup at SS from -42.7 ps on 324 endpoints to -26.7 ps
  on 28, hold from +1.7 to +3.6 ps, the drop from 3.45% and 3.86% to 3.33%
  and 3.61%, 553 um2 less cell area, and every measured known risk with
  slack in hand.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ======================  ==============================  ==============================
Figure                              Target                  Run R48, release 1.2            Run R47, release 1.1
==================================  ======================  ==============================  ==============================
setup at SS, TT and FF (func)       0 ps                    -26.7, +31.6 and +41.0 ps       -42.7, +70.5 and +96.5 ps
setup endpoints missed at SS        none                    28 (-0.32 ns in all)            324 (-3.49 ns in all)
hold, both modes, all corners       0 ps                    +3.6 ps                         +1.7 ps
clock insertion at most (SS)        380 ps                  374.2 ps                        374.5 ps
skew over flops and macro pins      60 ps                   56.8 ps SS, 41.4 ps FF          49.1 ps SS, 38.9 ps FF
port registers (SS)                 320 to 380 ps           338.7 to 365.8 ps               329.5 to 371.1 ps
static IR drop, VDD and VSS         3%                      3.33% and 3.61%                 3.45% and 3.86%
hold buffers, SLVT instances        under 7%, at most 35%   3.82%, 16.89%                   4.59%, 20.53%
utilization of the core             under 78%               71.8%                           72.4%
power at TT, workload run           no limit                432 mW (352 mW of macros)       434 mW (352 mW of macros)
router markers, DRC, LVS            none                    none                            none
throughput                          1000 beats a kcycle     1000                            1000
==================================  ======================  ==============================  ==============================

Every figure through a macro is an estimate, because the macros have a
typical view only. The run's record is
``runs/019-layout-effort-and-late-delay-cells.rst`` with the excerpts beside
it.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at SS: -26.7 ps on 28 of 95,482 endpoints (-0.32 ns in all), met at
  TT and FF. The worst path runs from the core reset synchronizer into the
  enables of four copies of the mesh parser FIFO's entry 3 clock gate,
  whose enable keeps the reset; next come the mesh-to-access realigner's
  job derivation from the result queue's read pointer (-23.4 ps), lane 1's
  stage 4 header sum from an AP macro's read data (-18.3 ps) and the
  realigner's FIFO pointer into the result queue's read pointers
  (-18.2 ps).
* Static IR drop: 3.33% on VDD and 3.61% on VSS against 3%, at clock
  buffers of the register tree, judged at sign-off's 432 mW, which counts
  352 mW for the macros where the specification counts 108 mW
  (``signoff/pending``, limits_macro_mw).
* Hold is met with +3.6 ps at FF, less than release 1.0's +7.0 ps.
* The skew over flops and macro clock pins is 56.8 ps at SS, within the
  60 ps limit with less room than release 1.1's 49.1 ps.
* The setup figure rests on one placement: a rebuild from a netlist with
  533 more cells (run H10) read -116.1 ps after the timing ECO.

Release 1.1
-----------

Release 1.1 is commit da2ffc0 and run R47, which ``make signoff`` built on
that commit. The block is **not signed off**: the sign-off command ends
``SIGNOFF OPEN`` with 26 checks passed and setup and static IR drop open,
listed below and in ``signoff/pending``. The project's own checks (clock
report, cell shares, utilization, scan shift, equivalence, four-state reset)
pass. The hand-off views in ``build/mtf/handoff/`` are made by ``make
handoff RUN=R47 RUN_COMMIT=da2ffc0`` on that build, and ``make check-views``
passes on them. The RTL has not changed since release 1.0.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

* The power grid (commit d459467): M5 straps every 5.4 um and M7 every
  10.8 um in the core, and a grid of its own over each register file. The
  static drop fell from 7.30% and 7.56% to 3.45% and 3.86% (record 017).
  The placement that came with it moved the clock sinks, and run R46 missed
  the clock report (390.9 ps against the 380 ps cap).
* A clock ECO stage after routing and a clock trim stage after the timing
  ECO (commit da2ffc0): they size the clock cells above the late leaves on
  the extracted wires, trim the paths of the latest sinks and lift the
  latest branches a level in trials on the routed wires. The latest sink
  came from 390.9 to 374.5 ps and the skew from 64.2 to 49.1 ps; setup at
  SS gave back 4.4 ps against R46 (record 018).

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ======================  ==============================  ==============================
Figure                              Target                  Run R47, release 1.1            Run R45, release 1.0
==================================  ======================  ==============================  ==============================
setup at SS, TT and FF (func)       0 ps                    -42.7, +70.5 and +96.5 ps       -60.0, -5.6 and +6.9 ps
hold, both modes, all corners       0 ps                    +1.7 ps                         +7.0 ps
clock insertion at most (SS)        380 ps                  374.5 ps                        375.4 ps
skew over flops and macro pins      60 ps                   49.1 ps SS, 38.9 ps FF          50.1 ps SS, 34.7 ps FF
port registers (SS)                 320 to 380 ps           329.5 to 371.1 ps               329.0 to 365.9 ps
static IR drop, VDD and VSS         3%                      3.45% and 3.86%                 7.30% and 7.56%
hold buffers, SLVT instances        under 7%, at most 35%   4.59%, 20.53%                   4.19%, 15.73%
utilization of the core             under 78%               72.4%                           72.0%
power at TT, workload run           no limit                434 mW (352 mW of macros)       431 mW (352 mW of macros)
router markers, DRC, LVS            none                    none                            none
throughput                          1000 beats a kcycle     1000                            1000
==================================  ======================  ==============================  ==============================

Every figure through a macro is an estimate, because the macros have a
typical view only. The run's record is
``runs/018-clock-eco-on-the-routed-design.rst`` with the excerpts beside it.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at SS: -42.7 ps on 324 of 95,480 endpoints (-3.5 ns in all), met at
  TT and FF. The worst path runs from the mesh-to-access realigner's FIFO
  read pointer into the enable of a clock gate that synthesis inferred for
  the realigner's ``previous`` register, whose clock leads the pointer's by
  about 80 ps; next come the arbiter's head register through the hash into
  the client macros' addresses (lane cycle 0).
* Static IR drop: 3.45% on VDD and 3.86% on VSS against 3%, at macro clock
  leaf buffers between register files, judged at sign-off's 434 mW, which
  counts 352 mW for the macros where the specification counts 108 mW
  (``signoff/pending``, limits_macro_mw).
* Hold is met with +1.7 ps at FF, less than release 1.0's +7.0 ps.

Release 1.0
-----------

Release 1.0 is commit 01af938 and run R45, which ``make signoff`` built
from a clean checkout of that commit. The block is **not signed off**: the
sign-off command ends ``SIGNOFF OPEN`` with 26 checks passed, and the open items are listed below and in
``signoff/pending``. The hand-off views in ``build/mtf/handoff/`` are made
by ``make handoff RUN=R45 RUN_COMMIT=01af938`` on that build.

Changes since RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit e2b8c41. Three changes followed, each with the
report that called for it, and the design review lists what their reviewers
found (cases 26 to 34).

* The parsers give their header offsets as constant tables, so that the
  sign-off rtl check can read the RTL. The synthesized netlist did not
  change.
* The realigners, the pass-two head FIFO and the result queues register
  their clock gate enables a cycle ahead, and the realigners hold their job
  slots in three banks. This removed the enable misses of runs R31 and R33.
* The header lanes take the table write data to the macros unmasked, since
  a clear's op carries zero data, so the clear flag no longer drives a gate
  on each write data bit (run R42's worst ends).

The flow gained, in this order: register files placed between the M3 and
M5 tracks, hold repair before setup on the global routes, a timing ECO on
the extracted wires with the router's markers mended, a hold ECO in the
``shift`` mode, the outline frozen within the specification's die area,
a clock tree whose gate copies are cut by span and whose macro branch
leaves the clock port, wider long late nets and repair past an unreachable
end on the global routes, the hand-off views, the clock report and
``make signoff``.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ======================  ==============================
Figure                              Target                  Run R45
==================================  ======================  ==============================
setup at SS, TT and FF (func)       0 ps                    -60.0, -5.6 and +6.9 ps
hold, both modes, all corners       0 ps                    +7.0 ps
clock insertion at most (SS)        380 ps                  375.4 ps
skew over flops and macro pins      60 ps                   50.1 ps SS, 34.7 ps FF
port registers (SS)                 320 to 380 ps           329.0 to 365.9 ps
static IR drop, VDD and VSS         3%                      7.30% and 7.56%
hold buffers, SLVT instances        under 7%, at most 35%   4.19%, 15.73%
utilization of the core             under 78%               72.0%
power at TT, workload run           no limit                431 mW (352 mW of macros)
router markers, DRC, LVS            none                    none
throughput                          1000 beats a kcycle     1000
==================================  ======================  ==============================

Every figure through a macro is an estimate, because the macros have a
typical view only. The run's records are ``runs/016-table-clear-and-late-nets.rst``
and the excerpts beside it.

Open items
~~~~~~~~~~

* Setup at SS: -60.0 ps on 176 of 95,506 endpoints (-3.0 ns in all), and
  -5.6 ps at TT on one. The worst paths read a peer macro in lane 1 and
  compute the header sum of stage 4 in the same cycle. Cycle 1 of the lane
  (client read, key compare and way select) and the mesh-to-access
  realigner's 241 um hop from its FIFO to its output queue are next.
* Static IR drop: 7.30% on VDD and 7.56% on VSS against 3%. A grid planned
  from the current read 2.69% and 3.09% on an earlier layout but cost setup
  there, and is not in the flow.
* ``make signoff`` fails on the sign-off command alone, for these two items.

Known limitations
~~~~~~~~~~~~~~~~~

* A host-bound frame from the access side waits for the mesh-to-access
  path's current frame to end, and the mesh-bound access frames behind it
  wait too (interface guide, ordering table). The throughput figure is for
  traffic without host-bound frames.
* A core register request that is pending across a core reset is carried
  out after the clear, and one that had run but was not yet acknowledged
  runs a second time. A table command after a core reset writes an empty
  entry, so the tables must be written again after every core reset.
* Every macro is an abstract with a typical view only. Every slack through
  a macro, the Liberty models, the power figure and the static drop rest on
  that view and are estimates. The GDS holds each macro as an empty cell.
* The sign-off power and IR checks count each macro at the power that its
  view states (4.08 mW for a 256x128 and 8.09 mW for a 128x64 with its
  clocks running), which is at or above the 3 mW and 1.5 mW that the
  specification counts at full load.
* Only the two-lane build (``NUM_LANES = 2``) is simulated and laid out.
  The one-lane size that the specification accepts is not tested.
