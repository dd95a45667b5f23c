# Hold repair in the shift mode

source flow/common.tcl

# Read the tree stage under the shift constraints
# In shift the tester clocks clk and mgmt_clk in phase as one domain, so the paths from clk registers
# into mgmt_clk registers, which are crossings in function, get a hold check. The register port's
# held write data into its request register missed it by up to 16.5 ps at sign-off (record 009).
# Setup in shift has a 5 ns period and needs nothing. The buffers sit on paths that function bounds
# only by their maximum delay, and the route stage times function again.
set sdc_file constraints/mtf_shift.sdc
load_stage 10_cts propagated
estimate_parasitics -placement
puts [format "shift_hold: hold slack %.1f ps in shift before repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair hold at both corners with the hold buffer free
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "shift_hold: hold slack %.1f ps in shift after repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage 10_shift_hold
