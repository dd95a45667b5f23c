# Clock trim on the repaired design

# The timing ECO behind the clock ECO resizes registers and, at the end of a narrow miss, moves the
# clocks of late registers, so the latest clk sink can move after the clock ECO (scratch run K8 of
# record 018: 379.8 ps after the clock ECO, 380.3 ps at the final stage). This stage
# reads the repaired design, trims the clock paths of the latest sinks and lifts the latest branch
# again, as the clock ECO does, and repairs hold on the wires routed again if the trims lost it.

source flow/common.tcl
source flow/reroute.tcl
source tools/trial.tcl
load_stage 12_eco propagated
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

set clock_log clock_trim
source flow/clock_sizing.tcl
extract_parasitics -ext_model_file $rules -for_timing

report_pins "before the trim"
set resized 0
for {set round 1} {$round <= 4} {incr round} {
  set changes [trim_latest $round]
  if {!$changes} {
    break
  }
  incr resized $changes
}
set lifted [lift_latest]
puts "clock_trim: $resized clock cells resized and $lifted branches lifted"

# Repair hold on the changed clock
# The trims bring some registers' clocks a few ps earlier, which takes hold from paths that they
# launch. Hold is repaired on the extracted wires with the hold buffer free for it alone.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "clock_trim: hold slack %.1f ps after the trims" $hold_slack]
if {$hold_slack < $hold_margin} {
  unset_dont_use $hold_cells
  repair_routed_hold $hold_margin $rules
  set_dont_use $hold_cells
  check_placement
  mend_markers $build_dir/reports/12_clock_trim.drc
  extract_parasitics -ext_model_file $rules -for_timing
}

# Report the result
report_pins "after the trim"
puts [format "clock_trim: setup slack %.1f ps, hold slack %.1f ps after the trim" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

save_stage 12_clock_trim
