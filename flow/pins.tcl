# Pin placement

source flow/common.tcl
load_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Find the south channel
# It is the gap after the fourth pair from the west in lane 1's band, between client ways 1 and 2.
set channel_x0 {}
set channel_x1 {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_lane\W*1\W+u_lane\W+g_client\W*3\W+u_ram\W+u_macro$} $name]} {
    set channel_x0 [expr {double([[$inst getBBox] xMax]) / $dbu}]
  } elseif {[regexp {g_lane\W*1\W+u_lane\W+g_client\W*4\W+u_ram\W+u_macro$} $name]} {
    set channel_x1 [expr {double([[$inst getBBox] xMin]) / $dbu}]
  }
}
if {$channel_x0 eq "" || $channel_x1 eq "" || $channel_x1 - $channel_x0 < $south_channel - 0.5} {
  error "pins: no south channel between client macros 3 and 4 of lane 1"
}
set channel_centre [expr {($channel_x0 + $channel_x1) / 2.0}]
puts [format "pins: south channel from %.2f to %.2f um" $channel_x0 $channel_x1]

# Find the middle band
# The stream pins must face the middle band, because the macro bands reach both side edges and a pin
# beside a macro leaves its register tens of microns away.
set middle_y0 {}
set middle_y1 {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {g_lane\W*([01])\W} [$inst getName] whole lane]} {
    continue
  }
  set box [$inst getBBox]
  if {$lane == 0} {
    set y [expr {double([$box yMin]) / $dbu}]
    if {$middle_y1 eq "" || $y < $middle_y1} {
      set middle_y1 $y
    }
  } else {
    set y [expr {double([$box yMax]) / $dbu}]
    if {$middle_y0 eq "" || $y > $middle_y0} {
      set middle_y0 $y
    }
  }
}
if {$middle_y0 eq "" || $middle_y1 eq "" || $middle_y1 - $middle_y0 < 60.0} {
  error "pins: no middle band between the macro bands"
}
set stream_y0 [expr {$middle_y0 + 2.0}]
set stream_y1 [expr {$middle_y1 - 2.0}]
puts [format "pins: stream pins from %.2f to %.2f um" $stream_y0 $stream_y1]

# Assign edges
# The access side faces the switch fabric on the west and the mesh side the uplink MACs on the east.
# Clocks, resets and the register port enter through the south channel, the test pins beside them.
set_io_pin_constraint -pin_names [port_names {acc_*}] -region left:$stream_y0-$stream_y1
set_io_pin_constraint -pin_names [port_names {mesh_*}] -region right:$stream_y0-$stream_y1
set span [expr {$south_pin_span / 2.0}]
set_io_pin_constraint -pin_names [port_names {clk mgmt_clk rst_n mgmt_rst_n reg_*}] \
  -region bottom:[expr {$channel_centre - $span}]-[expr {$channel_centre + $span}]
set_io_pin_constraint -pin_names [port_names {test_mode scan_en scan_in* scan_out*}] \
  -region bottom:[expr {$channel_centre - 3 * $span}]-[expr {$channel_centre + 3 * $span}]

# Put clk at the channel centre
# The clock tree's trunk starts at the foot of the south channel, so its pin sits right below it.
place_pin -pin_name clk -layer M5 -location [list $channel_centre 0.0] -force_to_die_boundary

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 2

save_stage 3_pins
