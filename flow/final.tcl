# Final database and reports

source flow/common.tcl
load_stage 13_fill propagated
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Check the layout
check_placement
detailed_route -check_only -output_drc $build_dir/reports/final.drc
check_antennas -report_file $build_dir/reports/final.antenna

# Write the database and DEF
# Both are written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc $build_dir/final.sdc

# Extract and write the parasitics of each corner
# ASAP7 has one set of extraction rules, so both corners' files hold the same values. Each corner gets
# its own file so that a later kit with corner rules changes nothing downstream. Router markers that
# short two nets would stop the extraction, so it keeps going past them, and the markers are counted
# in the DRC report above.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
foreach corner {slow fast} {
  write_spef $build_dir/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# Report timing
# Setup is read at the slow corner and hold at the fast one.
set report $build_dir/reports/final.timing
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "final: setup slack %.1f ps, hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

puts "stage final written"
