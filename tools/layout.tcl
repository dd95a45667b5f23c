# Layout tool commands of its own

# The flow reaches the layout tool's own commands through these procedures only, so that another
# tool can stand in by defining them anew.

# align_routing_tracks: put the routing tracks on the cells' pin grid
proc align_routing_tracks {} {
  align_tracks
}

# repair_routed_setup_and_hold HOLD_MARGIN RULES: repair slew, load, setup and hold on the extracted
# wires in rounds, route the touched nets again, and take back any round that loses
proc repair_routed_setup_and_hold {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -all_gains \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -verbose 1]
}

# repair_routed_hold HOLD_MARGIN RULES: as above, for hold alone
proc repair_routed_hold {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -verbose 1]
}

# write_failing_paths FILE COUNT: the worst failing ends by register, with the shares of logic,
# buffers, wire and skew on each path, as a table
proc write_failing_paths {file count} {
  report_failing_paths -format tsv -max_count $count -file $file
}

# mend_router_markers: mend the router's markers in place; returns the markers left
proc mend_router_markers {} {
  return [finish_route -verbose]
}

# widen_late_nets FACTOR: let setup repair on the global routes give long late nets a rule that keeps
# the next tracks free and widens them up to FACTOR times from the third signal layer up
proc widen_late_nets {factor} {
  set_opt_config -wide_late_nets $factor
}

# close_reachable_ends: let setup repair go on past an end that it cannot meet, and close the ends
# within reach while it holds the worst slack
proc close_reachable_ends {} {
  set_opt_config -close_reachable 1
}

# set_layout_effort LEVEL: the effort of placement, repair and routing in this session (low, normal,
# high or top); the database does not keep it, so every stage sets it
proc set_layout_effort {level} {
  set_effort $level
}
