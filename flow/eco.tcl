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

# Take the delay cells off late paths
# Hold repair behind the tree times placement estimates and puts its delay cells where the driver's
# net splits. One register bit of a lane's table that feeds its client macros' write data took five
# delay cells on the way to all of them, and setup at six of those macros missed by up to 49 ps on
# the extracted wires (run H1). The delay cells on the paths that miss setup (those that hold repair
# named, and hold buffers) come out here, with the router's incremental session laying their nets
# anew, and the repair below puts hold back where the extracted wires need it: 76 cells on 187 late
# ends, and after the repair 16 registers missed setup with a worst end of -33.2 ps, against H1's 31
# and -45.5 ps (run H4, record 019).
proc drop_late_delay_cells {} {
  array set found {}
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $cell]] || [string match HB* [get_property $cell ref_name]]} {
        set found([get_full_name $cell]) 1
      }
    }
  }
  set names [lsort [array names found]]
  puts "eco: [llength $names] delay cells on [llength $ends] ends that miss setup"
  if {![llength $names]} {
    return
  }
  global_route -start_incremental
  remove_buffers {*}[lmap name $names {get_cells $name}]
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/12_eco.drop.drc -verbose 1
  set left [mend_markers $::build_dir/reports/12_eco.drop.drc]
  if {$left > 0} {
    error "eco: $left router markers left after the delay cells came out"
  }
  extract_parasitics -ext_model_file $::rules -for_timing
  puts [format "eco: setup slack %.1f ps, hold slack %.1f ps without them" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

if {$setup_slack < 0 || $hold_slack < 0} {
  write_failing_paths $build_dir/reports/12_eco.before.tsv 400
  if {$setup_slack < 0} {
    drop_late_delay_cells
  }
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
