kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The requirements count 3 mW for each 256x128 and 1.5 mW for each 128x64 at full load. Sign-off
# counts the power that each macro's Liberty states (4.08 and 8.09 mW with its clocks running), which
# is above those figures, so no power.macro_mw is set, since the command adds it and takes no figure of 0.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "acc_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
against = "mean"

[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
against = "mean"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
against = "mean"

[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: 62% starting utilization at 1.3:1 gives a die of 367.25 by 283.77 um
[[goal]]
figure = "die_area_um2"
max = 104215
