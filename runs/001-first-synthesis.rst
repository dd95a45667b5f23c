First synthesis and the lane count
==================================

The whole RTL was synthesized at the slow corner with the registers kept under
their RTL names (``make synth`` on the RTL of commit 8f384c7). A second run
kept each unit as its own module, only to count the cells by unit.

=====================  ========  =====================
Unit                   Cells     Planned
=====================  ========  =====================
``mtf_result_merge``   19,550    6,000
``mtf_payload_a2m``    14,922    6,000 + 4,000
``mtf_payload_m2a``    14,657    5,000
``mtf_header_lane``    9,407     24,000
``mtf_header_lane``    9,438     24,000
``mtf_mesh_parser``    8,142     3,000
``mtf_acc_parser``     6,916     3,000
``mtf_buffers``        5,404     2,500 with egress
``mtf_egress``         4,819
``mtf_arbiter``        3,846     1,000
``mtf_regs``           3,361     2,000 with the next two
``mtf_counters``       2,406     1,500
``mtf_table_ctrl``     674
``mtf_reg_cdc``        487
total                  104,079   82,000
=====================  ========  =====================

The flat netlist had 111,135 cells, 38,176 of them registers. The queues
and job slots that hold header templates (1,057 bits an entry in the result
queues, two 128-byte slots in each payload path) and the 256-bit realign
registers make the block register-heavy, while the lanes came out at well
under the plan's figure.

Lane count
----------

With ``NUM_LANES = 1`` the same flow gave 82,596 cells (34,660 registers) and
30 macros. That count is nearer the plan's 82,000, but one lane carries the
stated throughput only from 128-byte frames, holds 30 of the 44 macros that
the floorplan and the power budget are built on, and cannot take two heads a
cycle. ``NUM_LANES`` stays 2, which the specification plans, and the cell
figure of the plan is replaced by the measured one.

Clock gating
------------

The first netlist kept a hold multiplexer on every register with an enable
(14,637 ``AO32x1`` cells). Synthesis now gates enables of eight bits or more
with the kit's ICG: 823 gates for 11,945 bits.

============================  =========  ===========  ===============
Run                           Cells      Registers    Area (um2)
============================  =========  ===========  ===============
without clock gating          111,135    38,176       61,659
with clock gating             99,062     38,176       60,361
============================  =========  ===========  ===============

The areas include 43,820 um2 of macros. The synthesis estimate met 680 ps
with 16 ps to spare.
