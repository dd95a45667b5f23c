# Whimbrel-MTF scan shift mode

# Clocks
# The tester drives both clocks at 200 MHz in phase, so every path between them is timed as one domain.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test pins
# Shift holds test_mode and scan_en high for the whole pattern load.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source constraints/mtf_boundary.sdc

# Port budgets
# Functional ports toggle freely under the tester. They keep the budgets of their interface so that no
# path from them stays untimed, scaled to the shift period at 40% in and out.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set mgmt_edge [at_mean_arrival mgmt_clk]

set core_in [get_ports {acc_* mesh_*} -filter "direction == input"]
set core_out [get_ports {acc_* mesh_*} -filter "direction == output"]
set_input_delay {*}$core_edge -max 2000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 2000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out

set register_in [get_ports reg_* -filter "direction == input"]
set register_out [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$mgmt_edge -max 2000 $register_in
set_input_delay {*}$mgmt_edge -min 0 $register_in
set_output_delay {*}$mgmt_edge -max 2000 $register_out
set_output_delay {*}$mgmt_edge -min 0 $register_out

set_input_delay {*}$core_edge -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Resets
# In shift, test_mode takes each reset pin straight to its reset and past its synchronizer, so the
# pin reaches the reset flops and the forced gate enables in the same cycle. The tester therefore
# drives the resets as it drives the other inputs, and they keep the same budget on their own clock
# with setup and hold checked.
set_input_delay {*}$core_edge -max 2000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$mgmt_edge -max 2000 [get_ports mgmt_rst_n]
set_input_delay {*}$mgmt_edge -min 0 [get_ports mgmt_rst_n]
