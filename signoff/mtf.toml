include = "signoff/mtf.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mtf/synth/mtf.v"
def = "build/mtf/final.def"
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

# Clock-domain crossings
# The register port's request and acknowledge are four-phase levels, each through a two-stage
# synchronizer; the held address, data and response are stable while the synchronized level that
# loads them is asserted.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "mgmt_rst_n"]
to = ["u_core_reset.u_sync.stage", "u_mgmt_reset.u_sync.stage"]
reason = "each reset is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.core_ack", "u_table_ctrl.core_ready"]
reason = "acknowledge and table-ready levels of the core, read by the management side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_cdc.core_req"]
gated_by = ["u_table_ctrl.core_ready", "u_core_reset.reset_n_synced"]
reason = "request level of the management side; the synchronizer is held clear in core reset and until the tables are cleared"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.held_we", "u_reg_cdc.held_addr", "u_reg_cdc.held_wdata"]
reason = "held by the management side while its request is asserted, and captured by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_cdc.held_response"]
reason = "held by the core while its acknowledge is asserted, and read by the management side on the synchronized acknowledge"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from mgmt_clk to clk; it is open only in shift"

[[allow]]
what = "unread_input"
names = ["acc_in_tuser[26]", "acc_in_tuser[27]", "acc_in_tuser[28]", "acc_in_tuser[29]", "acc_in_tuser[30]", "acc_in_tuser[31]", "mesh_in_tuser", "reg_addr[0]", "reg_addr[1]"]
reason = "acc_in_tuser bits 31:26 are reserved, mesh_in_tuser is not read, and register addresses are byte addresses of 32-bit registers whose bits 1:0 are ignored (interface guide, ports and register map)"
