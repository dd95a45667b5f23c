include = "signoff/mtf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mtf/synth/mtf.v"
def = "build/mtf/9_detail_place.def"
gds = "build/mtf/final.gds"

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
