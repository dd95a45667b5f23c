# Floorplan

source flow/common.tcl

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_libraries
read_verilog $::env(NETLIST)
link_design mtf
read_sdc $sdc_file

# Measure cells and macros
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_utilization [expr {($cell_area + $macro_area) / ($core_rows * $row_height * $core_sites * $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows of %d sites), starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $core_rows $core_sites [expr {100 * $start_utilization}]]

# Check that both macro bands fit
# Each band holds seven mirrored pairs of 256x128 macros and must leave a middle band for the datapath.
set ram_width 16.72
set ram_height 84.0
set band_width [expr {7 * (2 * $ram_width + $pair_channel) + $south_channel}]
set middle_height [expr {$core_height - 2 * ($ram_height + $band_halo)}]
if {$band_width > $core_width || $middle_height < 60.0} {
  error [format "floorplan: bands need %.1f um of width and leave %.1f um of middle band in a core of %.1f x %.1f um" \
    $band_width $middle_height $core_width $core_height]
}

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin

# Record the sizing for the floorplan check
set record [open $build_dir/1_floorplan.sizes w]
puts $record "cell_area $cell_area"
puts $record "macro_area $macro_area"
puts $record "core_width $core_width"
puts $record "core_height $core_height"
close $record

# Make routing tracks
# M2 carries six tracks inside each row and one on the row edge.
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
align_routing_tracks

save_stage 1_floorplan
