# Macro placement

source flow/common.tcl
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

# Find the macros by master and name
# Names are matched across any separator or escape the netlist uses.
array set macro {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" &&
      [regexp {g_lane\W*(\d+)\W+u_lane\W+g_(client|peer|ap)\W*(\d+)\W+u_ram\W+u_macro$} $name -> lane kind index]} {
    set macro($lane,$kind,$index) $name
  } elseif {$master eq "fakeregfile_128x64" &&
            [regexp {u_(?:buffers|counters)\W+g_(a2m|m2a|recirc|tx|rx)\W*(\d+)\W+u_rf\W+u_macro$} $name -> kind index]} {
    set macro($kind,$index) $name
  } elseif {[[$inst getMaster] isBlock]} {
    error "macros: $name ($master) has no place in the floorplan"
  }
}
if {[array size macro] != 44} {
  error "macros: found [array size macro] of the 44 macros"
}

set ram_width 16.72
set ram_height 84.0
set regfile_width 8.36
set regfile_height 33.6
set placed 0

# place_macro puts pins on tracks and may move a macro up by part of an M4 step, so the north band
# starts one step lower to stay inside the core.
set track_step 0.048

proc place_pair {west east x y width channel west_orient east_orient} {
  place_macro -macro_name $west -location [list $x $y] -orientation $west_orient
  place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation $east_orient
  incr ::placed 2
}

# Place the lane bands
# Lane 0 runs along the north edge and lane 1 along the south edge, each west to east as the two AP
# pairs, the four client ways and the peer pair. Within a pair the west macro is mirrored so both pin
# edges face the channel. The south band is also flipped about x, so its read-data pins, in the lower
# 37 um of the pin edge, face the middle band as the north band's do.
set pair_width [expr {2 * $ram_width + $pair_channel}]
set spare [expr {$core_width - 7 * $pair_width}]
set north_gap [expr {$spare / 6.0}]
set south_gap [expr {($spare - $south_channel) / 5.0}]
if {$south_gap < 0} {
  error "macros: the south band lacks [expr {-5 * $south_gap}] um of width"
}
set band_order {{ap 0 1} {ap 2 3} {client 0 1} {client 2 3} {client 4 5} {client 6 7} {peer 0 1}}
foreach {lane y gap west_orient east_orient} [list \
    0 [expr {$core_y1 - $ram_height - $track_step}] $north_gap MY R0 \
    1 $core_y0 $south_gap R180 MX] {
  set x $core_x0
  set pair_index 0
  foreach pair $band_order {
    lassign $pair kind west east
    place_pair $macro($lane,$kind,$west) $macro($lane,$kind,$east) $x $y $ram_width $pair_channel $west_orient $east_orient
    incr pair_index
    set x [expr {$x + $pair_width + (($lane == 1 && $pair_index == 4) ? $south_channel : $gap)}]
  }
}

# Place the middle band
# The access-to-mesh payload buffer sits at a fifth of the width, the recirculation buffer and the
# counters at the centre and the mesh-to-access payload buffer at four fifths, each as mirrored pairs
# facing a channel. The pairs stand against the south and north edges of the band in turn, so the
# datapath between them keeps M2 to M4 over the band's full height. Centred on the band, they had
# split it in two and global routing overflowed over them.
set middle_y0 [expr {$core_y0 + $ram_height + $band_halo}]
set middle_y1 [expr {$core_y1 - $ram_height - $band_halo - $track_step}]
set regfile_pair [expr {2 * $regfile_width + $regfile_channel}]
set pair_index 0
foreach {centre names} [list \
    0.2 [list $macro(a2m,0) $macro(a2m,1) $macro(a2m,2) $macro(a2m,3)] \
    0.5 [list $macro(recirc,0) $macro(recirc,1) $macro(recirc,2) $macro(recirc,3) \
              $macro(tx,0) $macro(tx,1) $macro(rx,0) $macro(rx,1)] \
    0.8 [list $macro(m2a,0) $macro(m2a,1) $macro(m2a,2) $macro(m2a,3)]] {
  set pairs [expr {[llength $names] / 2}]
  set group_width [expr {$pairs * $regfile_pair + ($pairs - 1) * $band_halo}]
  set x [expr {$core_x0 + $centre * $core_width - $group_width / 2.0}]
  foreach {west east} $names {
    set y [expr {$pair_index % 2 ? $middle_y1 - $regfile_height : $middle_y0}]
    place_pair $west $east $x $y $regfile_width $regfile_channel MY R0
    set x [expr {$x + $regfile_pair + $band_halo}]
    incr pair_index
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts "macros: $placed placed"

# Cut rows and place taps
# Slivers between back-to-back pairs are too narrow for a tap and are dropped.
tapcell -tapcell_master $tap_cell -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 6

save_stage 2_macros
