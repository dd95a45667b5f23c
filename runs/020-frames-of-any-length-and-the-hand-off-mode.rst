020: frames of any received length, and the hand-off in sign-off's mode
=======================================================================

Runs J1 and R49. Release 1.2 (run R48) had three faults of function and
three of its constraints and checks. All of them were mended in one change
of the RTL, the constraints and the flow, which run R49 laid out once with
``make signoff``.

Faults and fixes
----------------

**Frames of 128 beats.** A realigner rebuilt a frame's 8-bit buffer start
from its 7-bit address and the start of the previous frame in the same
buffer, and flipped the wrap bit only when the new start was below the
previous one. Behind a frame of exactly 128 beats the two addresses were
equal, so the next frame was read 128 beats behind the write pointer, and
the tail that frees the buffer moved backwards. A 500-byte frame behind a
4,095-byte frame left ``acc_out`` with its last beat taken from another
frame, and ``mesh_in`` stopped for good behind two 128-beat frames. The
ingresses now capture the 8-bit write pointer at each frame's first beat,
and the pass-two head the recirculation pointer. The start travels with the
head and the result, so no frame's start depends on another.

**Frames received longer than stated.** Buffer beats were freed only behind
the beats that a job popped, and a job read its frame only up to the stated
end. The beats received past it stayed occupied until the next frame's
beats were popped, and about 122 of them stopped the ingress before the
frame's ``tlast`` could arrive (``acc_in_tready`` stayed low from beat 129
of a 4,200-byte frame that stated 100 bytes). Where the stated end beat is
not the frame's last, the realigner now reads and drops the rest up to the
frame's own last beat while it has no job, and frees each beat as it goes.
A later frame of the same buffer cancels the drain, because its pops free
those beats too.

**Mesh host frames longer than the buffer.** A host frame from the mesh side
is an open job. Its beat index ended at 127 and its header count wrapped
after 128 beats, so a frame of more than 128 beats never sent its last beat
(with the reader mended alone, a 6,000-byte frame left as 10,064 bytes, with
127 zero beats in the middle). An open job now reads up to its own last
beat, its header count stops at zero, and the tail comes from each beat's
own buffer pointer.

**Inner IPv4 total length under 20.** Neither parser's fragmentable test
asked for T of at least 20, and the fragmenter's payload of T - 20 wrapped
to 4,095 bytes, so one 300-byte frame left as 47 pieces of bytes from past
its end. Both parsers now require T of at least 20, and such a frame over
the path MTU goes to the host with ``MTU_EXCEEDED``.

**Cut mesh header.** Bytes 32 and 33 of the untagged outer IPv4 destination
were read without the presence check of their beat, so a 32-byte frame was
checked with the bytes of the frame before it. They now read as zeros past
the frame's end, as every other field does.

**Hand-off constraints.** The delivered ``mtf_func.sdc`` and the Liberty
models were written from the flow's constraints, with ``test_mode`` and
``scan_en`` free, and the view check compared them with the flat block under
the same constraints. The hand-off scripts and the view check now read the
``func`` constraints in sign-off's mode, with both pins held at 0, and the
view check fails if the SDC holds other inputs than sign-off's mode or a
model keeps arcs on them.

**Shift-mode resets.** With ``test_mode`` at 1 each reset pin reaches its
reset flops and forced gate enables past the synchronizer, and the old
exception (a maximum delay and no hold check from the pins) had a false
reason. The ``shift`` constraints now time ``rst_n`` and ``mgmt_rst_n`` as
inputs with 2 ns of the period outside the block, hold checked, and the
crossing's reason in the sign-off configuration names the synchronizer's
three stages.

**Routed layout check.** The check passed any figure of a listed miss. It
now fails when the route stage reads worse than the figure that begins the
row in ``signoff/pending``, for setup, hold and the router's markers.

Tests
-----

One testbench run, ``lengths``, was added: four groups of cases, each case
from a core reset and every frame checked against the reference model. On
the RTL of release 1.2 every group fails, and with the mended RTL the run
passes in Verilator (2.2 s) and in the four-state simulator. The groups were
first four runs of their own, which sign-off's design check refused (15
runs, at most 12), so they run in sequence as one.

=============  ===================================  =============================================
Group          Cases                                On the RTL of release 1.2
=============  ===================================  =============================================
full buffer    4,095 then 500-byte frames, a        500-byte frame differs from byte 480;
               4,065-byte bypass frame, two         ``mesh_in_tready`` low with a 200-byte frame
               128-beat mesh frames                 waiting
long frames    stated and received lengths from     ``acc_in_tready`` low from beat 129 (100 of
               100/4,097 to 3,000/7,200, mesh       4,200 bytes); ``acc_out`` stopped after
               frames of 4,128 to 9,000 bytes, a    4,096 bytes of a mesh frame
               tunnel frame padded to 5,250 bytes
inner length   inner total length 19 and 0, from    47 pieces on ``mesh_out``, ``FRAGMENTS``
               the access side and in pass two      reads 47
cut header     32- and 31-byte cuts of a tunnel     ``MALFORMED`` behind the tunnel frame,
               frame behind other frames            ``NOT_TUNNEL`` behind another
=============  ===================================  =============================================

The eleven earlier runs pass unchanged, and the workload run still reads
1000 beats a kcycle.

Runs J1, J2 and R49
-------------------

J1 laid out the mended RTL with the shift constraints of release 1.2
(``make final THREADS=8``). Synthesis gave 108,418 cells against release
1.2's 107,442. Setup met after placement (+19.6 ps) and after the tree
(+8.8 ps), the shift hold repair took -11.1 ps to +10.0 ps, and the global
route left 14% of the die above what detailed routing can fill, up to 143%
near (252, 184) um. J1 was stopped in detailed routing (684 violations in
its seventh round, after 1,020 s), when the shift constraints changed.

J2 is the same layout with the present constraints, the first two attempts
of ``make signoff RUN=R49``. Up to the tree it repeats J1 exactly; the shift
hold repair now saw the reset pins (-41.9 ps before, +10.0 ps after). The
router left 131 markers after 1,248 s, 56 of them shorts on M6 over lane 1's
client macro 4, where more nets cross than M6 has tracks, and the clock ECO
stage's marker repair cleared them all. The flow's timing read -84.0 ps at
the route stage on the extracted wires and -28.3 ps after the timing ECO.
The first sign-off was stopped when its design check failed on 15
testbench runs (at most 12), and the second when the clock report on the
final layout read 63.9 ps of skew:

======================  ========  ========  ========  =========
Sinks at SS             min (ps)  mean      max       spread
======================  ========  ========  ========  =========
clk registers           320.7     342.4     378.8     58.1
clk macro clock pins    314.9     323.4     336.5     21.7
clk all sinks           314.9     342.4     378.8     63.9
======================  ========  ========  ========  =========

The latest sinks were 19 flops of the pass-two head FIFO's entry 1 behind
one gate copy. The clock ECO had tried to lift that gate a level and reached
375.2 ps, but took the trial back, because it took back every trial whose
earliest sink lay below its 321 ps floor, and two lane 1 AP macro clock
pins stood at 314.5 ps before any trial. A trial now fails only if it brings
a sink below the floor or below the earliest sink it started from (commit
9248986). With that, the clock ECO lifted the gate (375.0 ps), and the clock
trim lifted four branches (371.7 ps). The first lift in the clock trim
stage stopped it, because the lift read the name of a driver that it had
just removed; the name is now taken first.

R49 is ``make signoff RUN=R49`` on commit 9248986. The rebuild redid the
stages from the clock ECO on (the earlier stages' inputs were unchanged),
and the run took 2 h 7 min. The sign-off command ends ``SIGNOFF OPEN``
with 26 checks passed, and setup and IR drop open; the project's own
checks pass but for the sign-off command (``020-make-signoff-excerpt-r49.txt``,
``020-sign-off-report-excerpt-r49.txt``):

====================================  ===========================  ===========================
Figure                                R48, release 1.2             R49
====================================  ===========================  ===========================
setup at SS (func)                    -26.7 ps, 28 endpoints       -13.9 ps, 4 endpoints
setup at TT and FF                    +31.6 and +41.0 ps           +40.4 and +51.0 ps
hold, worst (FF)                      +3.6 ps                      +3.9 ps
clock insertion, skew at SS           374.2 ps, 56.8 ps            371.8 ps, 57.0 ps
port registers (clk, SS)              338.7 to 365.8 ps            324.7 to 348.9 ps
static drop, VDD and VSS              3.33% and 3.61%              3.78% and 3.49%
power at TT (macros)                  432.3 mW (352 mW)            429.1 mW (352 mW)
cell area, hold buffers, SLVT         28,770 um2, 3.82%, 16.89%    28,944 um2, 3.45%, 17.97%
utilization                           71.8%                        72.0%
mutants caught, all and control       29 of 30, 17 of 20           29 of 30, 17 of 20
====================================  ===========================  ===========================

Every setup miss at SS now starts at ``mesh_out_tready``, which has 340 ps
of the period outside the block, and ends at the enables of the mesh egress
port's data registers (-13.9 ps at ``tdata[52]``). Every internal path
meets, among them the R48 classes (the reset into the mesh parser FIFO's
gate enables, the realigner's job derivation and FIFO pointer, the lane's
stage 4 sums). The drop on VDD rose to 3.78%, at a macro clock buffer at
(320.8, 126.1) um. ``make handoff RUN=R49 RUN_COMMIT=9248986`` and ``make
check-views`` pass, and the delivered ``mtf_func.sdc`` holds both test pins
at 0. ``make known-risks`` reads every risk with slack in hand
(``020-known-risks-excerpt-r49.txt``): the client read and compare
+4.1 ps, the way select +25.8 ps, the payload hop +27.6 ps and hold from
flops into macros +10.2 ps.

Not run or not closed
---------------------

* Sign-off's mutants leave four survivors (numbers 0, 91, 95 and 107 of its
  draw), two of them in the realigner (``known`` stuck at 0 in the length
  judgement, and a bit of the offered job's frame count stuck at 1). They
  have no better test yet.
* The route stage's 131 markers and its -84.0 ps are listed in
  ``signoff/pending`` (route_drc, setup_slack) for CI's routed check.
* The layout was not tried again with the port's tready buffered or its
  registers placed closer, nor with another placement of the south band's
  crowded M6.
