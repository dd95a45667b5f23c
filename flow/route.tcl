# Routing

source flow/common.tcl
load_stage 10_shift_hold propagated
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Route globally
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/11_route.congestion -guide_file $build_dir/11_route.guide

# Repair timing on the global routes
# The repair runs inside an incremental session, so only the nets of changed cells are routed again.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
# Hold is repaired first, so that setup repair starts from the hold buffers and is not taken back for
# the hold slack that it costs, and once more after it. In the layout with the register files between
# tracks (run R24), setup repair followed by hold repair was taken back whole (RSZ-9930) and left -304 ps on
# the global routes; hold, setup and hold left -147 ps (run R25).
global_route -start_incremental

# Widen long late nets and close what is within reach
# In run R42 the worst ends at sign-off sat behind wires of up to 640 um on M6 and M7 with 1 ns of
# slew at the macro pins, and the repair stopped at one end that it could not meet while 3,500 others
# missed. Twice the width on long late nets and repair past that end took the ECO from -116.3 to
# -85.9 ps on the same placement (record 016).
widen_late_nets 2
close_reachable_ends

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
global_route -end_incremental

# Check antennas
# The technology LEF of ASAP7 gives no antenna rules, so the check finds nothing today. It stays so
# that a rule added to the kit is repaired by bridges before detailed routing.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# Route in detail
detailed_route -output_drc $build_dir/reports/11_route.drc -verbose 1
check_antennas -report_file $build_dir/reports/11_route.antenna

# Report the result
# The routed wires are extracted, since estimates from the global routes read setup up to 300 ps
# worse than the extracted wires at this size.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
set report $build_dir/reports/11_route.timing
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report

save_stage 11_route
