# Timing ECO on the routed design

source flow/common.tcl
source flow/reroute.tcl
load_stage 12_clock_eco propagated
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Time the routed wires
extract_parasitics -ext_model_file $rules -for_timing
report_check_types -max_slew -max_capacitance -violators
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup slack %.1f ps, hold slack %.1f ps" $setup_slack $hold_slack]

if {$setup_slack < 0 || $hold_slack < 0} {
  write_failing_paths $build_dir/reports/12_eco.before.tsv 400
  # Repair on the routed design
  # The repair mends limits, setup and hold on the extracted wires, routes the touched nets again,
  # extracts again and takes back any round that loses. The hold buffer is free for it alone.
  unset_dont_use $hold_cells
  close_reachable_ends
  repair_routed_setup_and_hold $hold_margin $rules
  set_dont_use $hold_cells
  check_placement

  # Mend the router's markers
  # The repair's rounds route only round the cells that they change, and keep a round that gains
  # even where its route left a few markers (run R28: 26 shorts and spacing markers on M6, which
  # the router could not mend in place and a new route of their 40 nets cleared).
  mend_markers $build_dir/reports/12_eco.drc

  extract_parasitics -ext_model_file $rules -for_timing
  puts [format "eco: setup slack %.1f ps, hold slack %.1f ps after the ECO" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  write_failing_paths $build_dir/reports/12_eco.after.tsv 400
}

# Report the result
set report $build_dir/reports/12_eco.timing
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report

save_stage 12_eco
