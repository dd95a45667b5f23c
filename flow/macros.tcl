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

proc place_pair {west east x y width channel west_orient east_orient {align 0}} {
  set east_x [expr {$x + $width + $channel}]
  if {$align} {
    set x [clear_pin_x $x $width $west_orient]
    set east_x [clear_pin_x $east_x $width $east_orient]
  }
  place_macro -macro_name $west -location [list $x $y] -orientation $west_orient
  place_macro -macro_name $east -location [list $east_x $y] -orientation $east_orient
  incr ::placed 2
}

# Keep register file pins between the vertical tracks
# The register files' M4 pins are 24 nm wide at the pin edge, and their M4 supply stripes end 24 nm
# further in, level with the pins' lower edges. Where an M3 or M5 track crosses a pin, the router
# reaches it by a via whose M4 pad reaches past the pin towards the stripe: in run R23 the four files
# so placed carried 1,165 of the 1,650 router markers and the LVS shorts between the supplies, and the
# files whose pins fell between tracks were clean. Each file is moved by less than one common period
# of the M3 and M5 tracks so that no M3 or M5 track crosses its pins, with the largest clearance.
set pin_width_dbu 24
proc track_grid {layer_name} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set xs [$grid getGridX]
  return [list [lindex $xs 0] [expr {[lindex $xs 1] - [lindex $xs 0]}]]
}
proc clear_pin_x {x width orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x_dbu [expr {round($x * $dbu)}]
  # lower edge of the pins for a placement at x: the pins lie on the west edge in R0 and MX, on the
  # east edge when mirrored about y
  set pin_offset [expr {$orient in {MY R180} ? round($width * $dbu) - $::pin_width_dbu : 0}]
  set best_shift {}
  set best_clearance -1
  for {set shift 0} {$shift < 144} {incr shift} {
    set lo [expr {$x_dbu + $shift + $pin_offset}]
    set hi [expr {$lo + $::pin_width_dbu}]
    set clearance 1000000
    foreach layer {M3 M5} {
      lassign [track_grid $layer] origin pitch
      # the last track at or below lo, and the first at or above hi
      set below [expr {$origin + $pitch * int(floor(double($lo - $origin) / $pitch))}]
      set above [expr {$origin + $pitch * int(ceil(double($hi - $origin) / $pitch))}]
      if {$above - $below != $pitch} {
        # a track crosses the pin
        set clearance -1
        break
      }
      set clearance [expr {min($clearance, $lo - $below, $above - $hi)}]
    }
    if {$clearance > $best_clearance} {
      set best_clearance $clearance
      set best_shift $shift
    }
  }
  if {$best_clearance <= 0} {
    error "macros: no place near x = $x keeps the register file pins clear of the M3 and M5 tracks"
  }
  return [expr {double($x_dbu + $best_shift) / $dbu}]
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
array set gap_centres {0 {} 1 {}}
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
    set step [expr {($lane == 1 && $pair_index == 4) ? $south_channel : $gap}]
    set x [expr {$x + $pair_width + $step}]
    if {$pair_index < 7} {
      lappend gap_centres($lane) [expr {$x - $step / 2.0}]
    }
  }
}

# Place the middle band
# The access-to-mesh payload buffer and the recirculation buffer sit in the west part of the band, the
# counters and the mesh-to-access payload buffer in the east part, as mirrored pairs facing a channel.
# The pairs stand near the south and north edges of the band in turn, so the datapath between them
# keeps M2 to M4 over the band's full height, and the centre of the band, where the result queues and
# realigners sit, has no macro. Each pair is centred on a gap between two RAM pairs of the band beside
# it, because one in front of a RAM pin channel blocked the wires leaving it. A strip along each band
# carries the wires that leave its channels.
set middle_y0 [expr {$core_y0 + $ram_height + $band_halo + $regfile_gap}]
set middle_y1 [expr {$core_y1 - $ram_height - $band_halo - $regfile_gap - $track_step}]
set regfile_pair [expr {2 * $regfile_width + $regfile_channel}]
foreach {west east lane gap_index} [list \
    $macro(a2m,0) $macro(a2m,1) 1 0 \
    $macro(a2m,2) $macro(a2m,3) 0 0 \
    $macro(recirc,0) $macro(recirc,1) 1 1 \
    $macro(recirc,2) $macro(recirc,3) 0 1 \
    $macro(tx,0) $macro(tx,1) 1 4 \
    $macro(rx,0) $macro(rx,1) 0 4 \
    $macro(m2a,0) $macro(m2a,1) 1 5 \
    $macro(m2a,2) $macro(m2a,3) 0 5] {
  set x [expr {[lindex $gap_centres($lane) $gap_index] - $regfile_pair / 2.0}]
  set y [expr {$lane == 1 ? $middle_y0 : $middle_y1 - $regfile_height}]
  place_pair $west $east $x $y $regfile_width $regfile_channel MY R0 1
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
