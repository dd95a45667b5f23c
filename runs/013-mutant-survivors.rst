013: mutant survivors and the timing of fragment pieces
========================================================

The mutants check of the whole sign-off on R33 passed with six survivors,
two of the 30 mutants drawn over all modules and four of the 20 in control
logic. Each survivor was applied by hand to a copy of the RTL and run beside
the real design in one simulation, with every output compared in every
cycle, valid or not, over the eleven runs of the testbench. Signals inside
both copies were compared as well, to see where each change dies out.

Mutant 94 is caught
-------------------

Mutant 94 holds the fragmenter's first-piece flag at 1, so that every piece
of a split frame is offered to the realigner as the start of a new frame. A
later piece is then read from the first beat of the frame. Its template
beats leave, and its payload waits while the beats ahead of it are read and
skipped, one a cycle. The pieces keep their bytes, which is why no run
failed, but they stall in the middle.

The fragment run now sends four split frames alone (IPv4 CAPWAP toward peer
7 and IPv6 EtherIP toward peer 8, three and four pieces each) and holds
``mesh_out`` until each frame is in. From then on every piece must leave at
a beat a cycle, with at most four idle cycles before the next one (interface
guide, sections Throughput and Fragmentation). The scoreboard still checks
every piece against the model. The real design sends all 14 pieces without
an idle cycle, inside or between pieces. The mutant fails in Verilator and
in the four-state simulator::

    BENCH fragment: idle cycles inside and between the pieces of one frame
    BENCH FAIL at 4371.380 ns: fragment: piece 2 of 3 toward peer 7 took 32 cycles for 19 beats
    BENCH FAIL at 4371.380 ns: fragment: piece 3 of 3 toward peer 7 took 49 cycles for 19 beats

Five survivors change no output
-------------------------------

None of the other five changed an output in any cycle of any run. For each,
no reachable state lets the change reach an output, for the reason below.

=======  ===============================  ====================================  ================================
Mutant   Change                           Why no output can change              Seen in the runs
=======  ===============================  ====================================  ================================
0        the mesh-to-access realigner     Every job of that path is a whole     the count never differed
         takes the byte count of a last   frame. Once its last beat has been
         beat even when the frame's end   taken, every later beat of the job
         is already known                 lies beyond it and is dropped, so no
                                          second last beat reaches the count.
9        the mesh-to-access result queue  The arbiter grants the mesh parser    two writes in one cycle never
         counts two writes in one cycle   to one lane at most in a cycle, and   occurred
         as none                          both lanes have the same latency, so
                                          that queue never takes two writes
                                          in one cycle.
91       lane 1's stage-1 flag for an     A grant in the cycle before the       with AP uplinks in both lanes,
         AP uplink is not cleared by the  reset acts leaves the flag set for    21 of 64 resets set the flag;
         core reset                       one cycle. The reset holds every      the difference reached slot A
                                          stage's clock gate open, so the       of the access-to-mesh
                                          stale route moves down one stage a    realigner and went no further
                                          cycle and is overwritten behind it.
                                          After a reset of 8 cycles it stops
                                          in slot A of the access-to-mesh
                                          realigner, which is loaded again
                                          before a job is taken from it.
95       the fragmenter copies the inner  The result at the head of its queue   the copied words never differed
         IPv4 header words in every       stays in place until the last piece
         cycle, not only while idle       is taken, so every copy is the same.
107      the mesh-to-access realigner     Frame numbers are compared only       the numbers differed in 61,684
         numbers frames 4 to 7 instead    between the frame being read and the  cycles, the decision to stop
         of 0 to 7                        frame being merged or just ended,     reading never
                                          which are at most three frames
                                          apart, so four numbers keep them
                                          apart.
=======  ===============================  ====================================  ================================

Mutant 91 was looked at in a core reset in mid-traffic, as that is where it
acts. The reset runs send native and EtherIP frames only, so none of them
sets the flag. A trial run of 64 resets at the minimum length, with short AP
uplinks and downlinks in both lanes and the tables written again after each
reset, set it 21 times. The first frames after each of those resets were the
same as on the real design.

Results
-------

=====================  =======================  =======================
Item                   R33                      commit e3a3eaf
=====================  =======================  =======================
all modules            28 of 30                 28 of 30
control logic          16 of 20                 17 of 20
survivors              0, 9, 91, 94, 95, 107    0, 9, 91, 95, 107
=====================  =======================  =======================

``signoff run --only mutants`` with two jobs took 940 s. The design and
bench checks pass, the bench in 58 s for its eleven runs. Every run passes
in Verilator and in the four-state simulator, the reset runs also from two
random start states.

The five survivors rest on the reasoning above and on simulation. No formal
proof was made, and mutant 91 was not tried with a reset shorter than the
8 cycles that the interface guide requires.
