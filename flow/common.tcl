# Stage set-up

source flow/settings.tcl
source tools/layout.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

proc read_libraries {} {
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty $lib
  }
}

# Behind the tree, hold is repaired at the fast corner beside setup at the slow one. The macros have a
# typical view only, which stands in at both.
proc read_corners {} {
  define_corners slow fast
  foreach lib [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $lib
  }
}

proc load_stage {name {clocks ideal}} {
  if {$clocks eq "propagated"} {
    read_corners
    set ::clock_tree_built 1
  } else {
    read_libraries
  }
  read_db $::build_dir/$name.odb
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  apply_settings
}

# Apply the cell, layer and padding settings of every stage
proc apply_settings {} {
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach {layers adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set_placement_padding -global -left $::place_padding -right $::place_padding
  set_layout_effort $::layout_effort
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "stage $name written"
}
