include = "signoff/mtf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mtf/synth/mtf.v"
def = "build/mtf/9_detail_place.def"
gds = "build/mtf/final.gds"

# Supply feed points
# One bump of each rail in every 86.4 um square of the chip's bump array, on the block's M9 straps
# where an M8 strap of the same net crosses them.
[power]
sources.VDD = [["M9", 9.76, 9.76], ["M9", 9.76, 96.16], ["M9", 9.76, 182.56], ["M9", 9.76, 268.96], ["M9", 96.16, 9.76], ["M9", 96.16, 96.16], ["M9", 96.16, 182.56], ["M9", 96.16, 268.96], ["M9", 182.56, 9.76], ["M9", 182.56, 96.16], ["M9", 182.56, 182.56], ["M9", 182.56, 268.96], ["M9", 268.96, 9.76], ["M9", 268.96, 96.16], ["M9", 268.96, 182.56], ["M9", 268.96, 268.96], ["M9", 355.36, 9.76], ["M9", 355.36, 96.16], ["M9", 355.36, 182.56], ["M9", 355.36, 268.96]]
sources.VSS = [["M9", 49.36, 49.36], ["M9", 49.36, 135.76], ["M9", 49.36, 222.16], ["M9", 135.76, 49.36], ["M9", 135.76, 135.76], ["M9", 135.76, 222.16], ["M9", 222.16, 49.36], ["M9", 222.16, 135.76], ["M9", 222.16, 222.16], ["M9", 308.56, 49.36], ["M9", 308.56, 135.76], ["M9", 308.56, 222.16]]

[[mode]]
name = "func"
sdc = ["constraints/mtf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, chains and lockup latches are added in the layout"

# Port drivers and loads
# The clocks come from the chip's leaf buffers. The fabric abuts the west edge and drives through a
# port buffer into about 10 um of wire; the uplink MACs drive across a channel of some 40 um.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "mgmt_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "acc_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "mesh_*"
driver = "BUFx8_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "reg_*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Shift-mode budgets
# In shift both clocks run at 5 ns from the tester, which gives every port 2 ns of the period.
[[timing.port]]
name = "acc_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
