# Whimbrel-MTF functional mode

# Clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name mgmt_clk -period 4000 [get_ports mgmt_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Sign-off sets SIGNOFF_MODE and holds the test pins at 0 in this mode, as the chip does. The flow
# leaves them free, so shift paths get their hold repair from this file too. The hand-off SDC, models
# and view check set SIGNOFF_MODE as sign-off does, so they carry its case analysis.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

source constraints/mtf_boundary.sdc

# Port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set mgmt_edge [at_mean_arrival mgmt_clk]

set access_in [get_ports acc_* -filter "direction == input"]
set access_out [get_ports acc_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 240 $access_in
set_input_delay {*}$core_edge -min 0 $access_in
set_output_delay {*}$core_edge -max 240 $access_out
set_output_delay {*}$core_edge -min 0 $access_out

set mesh_in [get_ports mesh_* -filter "direction == input"]
set mesh_out [get_ports mesh_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 340 $mesh_in
set_input_delay {*}$core_edge -min 0 $mesh_in
set_output_delay {*}$core_edge -max 340 $mesh_out
set_output_delay {*}$core_edge -min 0 $mesh_out

set register_in [get_ports reg_* -filter "direction == input"]
set register_out [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$mgmt_edge -max 1800 $register_in
set_input_delay {*}$mgmt_edge -min 0 $register_in
set_output_delay {*}$mgmt_edge -max 1800 $register_out
set_output_delay {*}$mgmt_edge -min 0 $register_out

# The tester sets the free test pins long before the edge that uses them.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_edge 0 [get_ports {test_mode scan_en}]
}

# Register port crossing
# Request and response cross as held data under a four-phase handshake through two-flop synchronizers,
# so the data only has to settle before the synchronized strobe is sampled. Bounding each direction to
# one core period keeps that true with margin, and hold has no meaning across the asynchronous clocks.
set_max_delay 680 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 680 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]

# Resets
# Both resets are asserted asynchronously and enter a three-stage synchronizer in their own domain, so
# only a bound of one period of that domain applies and hold is not checked.
set_max_delay 680 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# Scan ports
# Only the tester drives and reads the scan ports. It sits far from the block, so 100 ps stand for its
# board and pad delay, and the chain ends keep most of the cycle to reach the south edge.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$core_edge -max 100 $scan_in
set_input_delay {*}$core_edge -min 0 $scan_in
set_output_delay {*}$core_edge -max 100 $scan_out
set_output_delay {*}$core_edge -min 0 $scan_out
