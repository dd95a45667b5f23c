Clock gates and scan order
==========================

The first trees on the placement of run 005 missed setup at clock gates and
put a hold buffer on most scan SI pins. Each run below is the tree stage
(``flow/cts.tcl``) with its repair, eight threads, read with placement
estimates at SS for setup and FF for hold.

==========================================================  =========  ===========  =====  ============
Tree stage                                                  WNS (ps)   TNS (ns)     Hold   Hold buffers
==========================================================  =========  ===========  =====  ============
C1 first tree on the padded placement                       -86.6      -8.1         -23.1  27,577
C2 egress skid registers kept off inferred gates            -114.1     -27.9        -39.9  27,719
C3 gates over 128 registers cloned                          -93.1      -38.2        +10.0  27,148
C4 hold cell barred outside hold repair, buffers dissolved  -108.4     -42.7        +1.2   14,300
C5 realigner slots without inner enables (RTL)              -55.8      -25.8        +9.7   10,595
C6 gates over 32 registers cloned                           -72.9      -40.7        +9.9   10,186
==========================================================  =========  ===========  =====  ============

C1 failed at ``mesh_out_tready`` into the gates that synthesis had put on the
mesh port's skid registers. The port input arrives 340 ps after the clock,
and a gate's clock arrives a branch ahead of its registers with 89 ps of
setup::

    mesh_out_tready (in)  686.97
    clockgate$_142/ENA    928.41   required 841.86   slack -86.56

Synthesis now keeps both egress ports' skid registers off inferred gates.

C2 to C4 failed at the realigner's slot gates, whose clocks arrived at 99 to
115 ps against 340 ps at the registers. Splitting large gates into copies
over compact groups did not move them, because synthesis had put a second
rank of 337 gates below the four slot gates, one for each inner
``if (a_load)`` or ``if (b_load)`` of the gated always blocks. The slots'
inner enables were removed from the RTL, since the gates already open only for
a load or a reset (commit e2b8c41); the bench passed all 15 items on it.

The scan chains were stitched by place before the tree, so neighbours on
different leaf buffers saw the tree's skew on their shift paths. Within each
run of one clock between lockup latches the flops are now ordered by leaf,
keeping each run's ends. Shifts on one leaf went from 2,890 to 33,094 of
42,445, and hold buffers fell by 17,000. The first attempts walked only
part of each chain, because placement had used the hold cell ``HB1xp67`` as
a slew buffer on some Q nets; the hold cell is now free only inside hold
repair.

C6 kept the 32-register limit for the gate copies. Its worst paths are the
lane's checksum fold through two ``FAx1`` full adders (112 and 140 ps) into
a register whose capture clock is derated 5% early::

    g_lane[1].u_lane.stage4_header_sum[0]  ->  stage5_partial_checksum[6]
    slack -72.71 ps

Not done
--------

``FAx1`` is still usable by synthesis and repair. The estimates here price
clock wires by ``set_wire_rc`` on M5; the routed figures are in run 007.
