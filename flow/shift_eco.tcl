# Hold repair in the shift mode on the routed design

source flow/common.tcl
source flow/reroute.tcl

# Read the clock trim stage under the shift constraints
# The ECO and clock trim stages repair under the function constraints alone, and its changes on the routed wires
# left six ends of the register port's response path into the read data register 4.6 ps short of
# hold at FF in shift, where clk and mgmt_clk are one domain (run R31, sign-off's slack check). The
# hold buffers go on paths that function bounds only by their maximum delay, and the final stage
# times function again.
set sdc_file constraints/mtf_shift.sdc
load_stage 12_clock_trim propagated
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
set rules $platform_dir/rcx_patterns.rules

extract_parasitics -ext_model_file $rules -for_timing
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "shift_eco: hold slack %.1f ps in shift on the routed wires" $hold_slack]

# Repair hold to the margin
# Setup in shift has a 5 ns period and needs nothing, so the repair's rounds mend hold alone.
if {$hold_slack < $hold_margin} {
  unset_dont_use $hold_cells
  repair_routed_hold $hold_margin $rules
  set_dont_use $hold_cells
  check_placement
  mend_markers $build_dir/reports/12_shift_eco.drc
  extract_parasitics -ext_model_file $rules -for_timing
  puts [format "shift_eco: hold slack %.1f ps in shift after repair" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
  detailed_route -check_only -output_drc $build_dir/reports/12_shift_eco.drc
}

set report $build_dir/reports/12_shift_eco.timing
report_worst_slack -min > $report
report_tns -min >> $report
report_checks -path_delay min -group_path_count 5 >> $report

save_stage 12_shift_eco
