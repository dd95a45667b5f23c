# Timing ECO on the routed design

source flow/common.tcl
load_stage 11_route propagated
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
  # Record every cell's master and place
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair on the routed design
  # Slew and capacitance limits first: the routed wires of a few long nets put their loads over the
  # library's 320 ps slew limit at sign-off (run R22).
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  detailed_placement
  check_placement

  # Unroute the touched nets
  # A net whose cells were added, resized or moved loses its wires, and the incremental global route
  # and the detailed route rebuild them. Wires of every other net stay as they are.
  array set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set touched([$net getName]) $net
      }
    }
  }
  foreach {name net} [array get touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [array size touched] nets unrouted"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/reports/12_eco.drc -verbose 1

  extract_parasitics -ext_model_file $rules -for_timing
  puts [format "eco: setup slack %.1f ps, hold slack %.1f ps after the ECO" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Report the result
set report $build_dir/reports/12_eco.timing
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report

save_stage 12_eco
