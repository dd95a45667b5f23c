# Clock tree

source flow/common.tcl

# Read the placed design at both corners
read_corners
read_db $build_dir/9_detail_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
apply_settings
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Use SLVT clock buffers
# At 38,000 registers an LVT tree needs some 380 ps, the whole insertion cap. SLVT buffers take about
# a tenth off, and a thousand of them do not move the SLVT share.
set clock_buffers [lmap cell $clock_buffers {string map {_75t_L _75t_SL} $cell}]
set root_buffer [lindex $clock_buffers 0]
set band_height 84.0

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc output_net {cell} {
  get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc update_timing {} {
  estimate_parasitics -placement
}

# Return the late arrival at the slow corner on a pin of an odb instance
proc arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# Return the arrivals at a clock's register clock pins
proc register_arrivals {clock} {
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [info exists ::gate_of([$inst getName])]} {
      continue
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  return $values
}

proc report_sinks {label} {
  foreach clock {clk mgmt_clk} {
    set values [register_arrivals $clock]
    puts [format "cts: %s, %s registers %d, latency %.1f to %.1f ps, mean %.1f" $label $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
  if {[info exists ::macro_net]} {
    set values [macro_arrivals]
    puts [format "cts: %s, macro clock pins %d, latency %.1f to %.1f ps, mean %.1f" $label [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
  }
}

# Split the large and the wide clock gates
# A gate drives its registers through a subtree of its own, and under a thousand registers that
# subtree is so deep that the gate's clock arrives 250 ps ahead of theirs, which leaves its enable
# too little of the cycle. Each gate over the limits is cloned, with the same clock, enable and test
# enable, and every copy takes one compact group of the registers, so each subtree stays shallow.
# A copy whose registers spread over more than the span gets long leaf wires behind small buffers,
# which the placement estimate prices up to 68 ps early. A group that is too wide is cut at its
# widest gap, so that sparse registers do not end up as many copies of one or two.
proc sink_box {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_sinks {sinks limit span} {
  lassign [sink_box $sinks] width height
  set wide [expr {max($width, $height) > $span}]
  if {[llength $sinks] <= $limit && !$wide} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set keyed [lsort -integer -index 0 $keyed]
  set cut [expr {[llength $keyed] / 2}]
  if {$wide} {
    set widest -1
    for {set i 1} {$i < [llength $keyed]} {incr i} {
      set gap [expr {[lindex $keyed $i 0] - [lindex $keyed $i-1 0]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  set sorted [lmap entry $keyed {lindex $entry 1}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] [split_sinks [lrange $sorted $cut end] $limit $span]
}

# Collect the clock pins under a net, taking out the buffers that placement put in
proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      set below [gate_sinks $output]
      foreach sink $below {
        $sink disconnect
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      lappend sinks {*}$below
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set gate_limit 32
set gate_span_microns 40.0
set gate_span [expr {round($gate_span_microns * $dbu)}]

set gates_split 0
set gate_clones 0
set widest 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $output]
  foreach iterm $sinks {
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $output
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set groups [split_sinks $sinks $gate_limit $gate_span]
  foreach group $groups {
    set widest [expr {max($widest, [tcl::mathfunc::max {*}[sink_box $group]])}]
  }
  if {[llength $groups] == 1} {
    continue
  }
  set copy 0
  foreach group $groups {
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_split$copy"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_split$copy"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_clones
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr copy
  }
  incr gates_split
}
global_connect
detailed_placement
puts [format "cts: %d clock gates over %d registers or %.0f um split, %d copies added, widest copy %.1f um" \
  $gates_split $gate_limit $gate_span_microns $gate_clones [microns $widest]]

# Take the macro clock pins off
# The tree builder would give the macros a tree of their own, clocked apart from the registers, so
# their clock pins are taken off the clock nets here. Once the register tree stands they get a branch
# of their own on its trunk, timed to lead the registers.
set macro_clocks {}
foreach clock {clk mgmt_clk} {
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clocks [list $inst [[$iterm getMTerm] getName] $clock]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Find the south channel
# The clock pin enters through the gap after the fourth pair from the west in lane 1's band.
set channel_x0 {}
set channel_x1 {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {g_lane\W*1\W+u_lane\W+g_client\W*3\W+u_ram\W+u_macro$} $name]} {
    set channel_x0 [microns [[$inst getBBox] xMax]]
  } elseif {[regexp {g_lane\W*1\W+u_lane\W+g_client\W*4\W+u_ram\W+u_macro$} $name]} {
    set channel_x1 [microns [[$inst getBBox] xMin]]
  }
}
if {$channel_x0 eq "" || $channel_x1 eq ""} {
  error "cts: no south channel between client macros 3 and 4 of lane 1"
}
set channel_x [expr {($channel_x0 + $channel_x1) / 2.0}]
set core_y0 [microns [$core yMin]]

# Build the trunk
# The root buffer sits at the foot of the south channel and a repeater at its mouth into the middle
# band, from which the register tree grows towards the die centre.
set mouth_y [expr {$core_y0 + $band_height + $band_halo}]
set net [get_full_name [get_nets -of_objects [get_ports clk]]]
set trunk_cells {}
foreach y [list [expr {$core_y0 + 1.0}] $mouth_y] {
  set cell [insert_buffer -buffer_cell $root_buffer -net $net -location [list $channel_x $y] -buffer_name clk_trunk -net_name clk_trunk]
  lappend trunk_cells $cell
  set net [output_net $cell]
}
puts "cts: trunk from ($channel_x, $core_y0) to ($channel_x, $mouth_y)"

# Build the trees
# The builder starts at the clock ports and keeps the trunk, which is held by dont_touch, so the clk
# tree grows from the mouth of the channel. It balances each clock gate's branch against the ungated
# registers itself, and mgmt_clk gets a small tree near its pin. Given the mouth's net alone, the
# builder would take the gates as plain sinks and land their registers a branch late.
set_dont_touch $trunk_cells
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -max_skew $clock_max_skew

# Mark the clock gates
# They pass the clock on and are no sinks of their own.
array set gate_of {}
foreach gate [get_cells -filter "is_clock_gate"] {
  set gate_of([[sta::sta_to_db_inst $gate] getName]) $gate
}
detailed_placement
update_timing
report_sinks "after the tree"

# Pad ahead of a pin
# Buffers go in ahead of the pin while one brings the mean arrival at the sinks nearer its target.
# Far from the target the root buffer serves, and near it every size of clock buffer is tried at each
# of the given places, since their delays differ by a few ps and a far place adds some wire. The pin
# is a clock port or the clock input of a branch.
proc insert_pad {pin cell location} {
  if {[get_property $pin is_port]} {
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] -location $location \
      -buffer_name clk_pad -net_name clk_pad
  } else {
    insert_buffer -buffer_cell $cell -load_pins [list $pin] -location $location -buffer_name clk_pad -net_name clk_pad
  }
}

proc remove_pad {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc pad {pin sinks target locations} {
  set now [mean [{*}$sinks]]
  while {1} {
    set best {}
    set best_mean $now
    set cells [expr {$target - $now > 30.0 ? [list $::root_buffer] : $::clock_buffers}]
    foreach cell $cells {
      foreach location $locations {
        set trial [insert_pad $pin $cell $location]
        update_timing
        set value [mean [{*}$sinks]]
        remove_pad $trial
        if {abs($value - $target) < abs($best_mean - $target)} {
          set best [list $cell $location]
          set best_mean $value
        }
      }
    }
    if {$best eq ""} {
      update_timing
      return $now
    }
    insert_pad $pin {*}$best
    set now $best_mean
  }
}

# Size clock cells to bring the mean arrival at the sinks nearest a target
# A pad moves the sinks by 14 ps or more, so the sizes of the cells ahead of them set the last few ps.
proc size_to_target {insts sinks target} {
  foreach inst $insts {
    set best_master [[$inst getMaster] getName]
    set best_error [expr {abs([mean [{*}$sinks]] - $target)}]
    foreach cell $::clock_buffers {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      update_timing
      set error [expr {abs([mean [{*}$sinks]] - $target)}]
      if {$error < $best_error} {
        set best_master $cell
        set best_error $error
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best_master]
  }
  update_timing
  mean [{*}$sinks]
}

# Build the macro branch
# The macros' clock pins get a balanced branch of their own, hung on the clock port at the foot of the
# channel ahead of the register tree's root buffers, whose number the builder chooses. The branch is
# built before the registers are padded, since its root loads the port and moves them by about 3 ps.
set master [[ord::get_db] findMaster $root_buffer]
set macro_root [odb::dbInst_create $block $master clk_macro_root]
set macro_net [odb::dbNet_create $block clk_macro]
$macro_net setSigType CLOCK
[$macro_root findITerm Y] connect $macro_net
foreach entry $macro_clocks {
  lassign $entry inst pin clock
  [$inst findITerm $pin] connect $macro_net
}
[$macro_root findITerm A] connect [[$block findBTerm clk] getNet]
$macro_root setLocation [expr {round($channel_x * $dbu)}] [expr {round(($core_y0 + 1.0) * $dbu)}]
$macro_root setPlacementStatus PLACED
global_connect
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer -max_skew $clock_max_skew -clk_nets [list clk_macro]
detailed_placement
update_timing

proc macro_arrivals {} {
  lmap entry $::macro_clocks {arrival [lindex $entry 0] [lindex $entry 1]}
}

# Pad the trunk
# The port registers must land inside the port window, so the trunk's buffers are sized and buffers
# go in at the foot of the channel. Routed, the registers spread over about 48 ps and land up to 40 ps
# after this mean (run R39: 334 to 389 ps from a mean of 348 ps here), so a mean of 334 ps keeps the
# latest under the cap and the port registers inside the window.
set register_target 334.0
set foot [list $channel_x [expr {$core_y0 + 1.0}]]
unset_dont_touch $trunk_cells
set trunk_insts [lmap cell $trunk_cells {sta::sta_to_db_inst $cell}]
size_to_target $trunk_insts {register_arrivals clk} $register_target
pad [get_ports clk] {register_arrivals clk} $register_target [list $foot]
set trunk_insts [lmap cell [concat $trunk_cells [get_cells -quiet clk_pad*]] {sta::sta_to_db_inst $cell}]
set register_mean [size_to_target $trunk_insts {register_arrivals clk} $register_target]
set_dont_touch $trunk_cells
puts [format "cts: clk registers padded to a mean of %.1f ps with a %s and a %s trunk" $register_mean \
  {*}[lmap cell $trunk_cells {[[sta::sta_to_db_inst $cell] getMaster] getName}]]

# Pad the macro branch
# The macros' inputs need 50 ps of hold, and a lead ahead of the registers gives part of it back on
# every flop-to-macro path. The routed wires move the registers about 10 ps later than the branch,
# against the placement estimate, so a lead of 14 ps here is about 25 ps once routed. A longer one
# would put the earliest macro pins below the window. Its pads stay at the foot, because a pad at the mouth of
# the channel hangs 86 um of wire on the port and delays the registers by 11 ps.
set macro_lead 14.0
set macro_target [expr {$register_mean - $macro_lead}]
set macro_mean [pad [get_pins clk_macro_root/A] macro_arrivals $macro_target [list $foot]]

# Size the branch root
set macro_mean [size_to_target [list $macro_root] macro_arrivals $macro_target]
set best_master [[$macro_root getMaster] getName]
puts [format "cts: macro clock pins padded to a mean of %.1f ps with a %s root, the registers at %.1f" \
  $macro_mean $best_master $register_mean]

# Pad the mgmt_clk tree
# Its registers land in the port window too, so a chain of buffers goes in ahead of its small tree.
set pin_box [[lindex [[$block findBTerm mgmt_clk] getBPins] 0] getBBox]
set mgmt_foot [list [microns [$pin_box xMin]] [expr {$core_y0 + 1.0}]]
set mgmt_mean [pad [get_ports mgmt_clk] {register_arrivals mgmt_clk} $register_target [list $mgmt_foot]]
puts [format "cts: mgmt_clk registers padded to a mean of %.1f ps" $mgmt_mean]
detailed_placement
update_timing
report_sinks "after padding"

# Keep the hand-placed clock cells
set_dont_touch [get_cells {clk_macro_root clk_trunk* clk_pad*}]

# Reorder the scan chains by clock leaf
# Neighbours in a chain on different leaf buffers see the tree's skew on their shift path, and hold
# repair put a delay cell on most SI pins after the first tree. Within each run of one clock between
# lockup latches, the flops are ordered by leaf net, in the order in which the leaves first appear
# along the run, so most shifts stay on one leaf. Each run keeps its first and last flop.
proc scan_successor {net {inverted 0}} {
  if {!$inverted} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [string match DLL* $master] && [string match scan_lockup* [$inst getName]]} {
        return [list latch $inst]
      }
    }
  }

  # follow buffers and inverter pairs that repair put in
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|INV|HB)} $master kind]} {
      continue
    }
    set found [scan_successor [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

proc shared_leaves {runs} {
  set shared 0
  foreach run $runs {
    foreach previous [lrange $run 0 end-1] next [lrange $run 1 end] {
      if {[[$previous findITerm CLK] getNet] eq [[$next findITerm CLK] getNet]} {
        incr shared
      }
    }
  }
  return $shared
}

set runs {}
foreach port [$block getBTerms] {
  if {![string match {scan_in*} [$port getName]]} {
    continue
  }
  set run {}
  set next [scan_successor [$port getNet]]
  while {[llength $next]} {
    lassign $next kind inst
    if {$kind eq "latch"} {
      lappend runs $run
      set run {}
      set next [scan_successor [[$inst findITerm Q] getNet]]
    } else {
      lappend run $inst
      set next [scan_successor [[$inst findITerm QN] getNet]]
    }
  }
  lappend runs $run
}
set shared_before [shared_leaves $runs]

set reordered_runs {}
foreach run $runs {
  if {[llength $run] < 4} {
    lappend reordered_runs $run
    continue
  }
  set middle [lrange $run 1 end-1]
  array unset leaf_rank
  set keyed {}
  set index 0
  foreach inst $middle {
    set leaf [[$inst findITerm CLK] getNet]
    if {![info exists leaf_rank($leaf)]} {
      set leaf_rank($leaf) [array size leaf_rank]
    }
    lappend keyed [list $leaf_rank($leaf) $index $inst]
    incr index
  }
  set order [concat [list [lindex $run 0]] [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}] [list [lindex $run end]]]
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
  }
  lappend reordered_runs $order
}
set flop_count [tcl::mathop::+ {*}[lmap run $reordered_runs {llength $run}]]
puts [format "cts: scan shifts within one leaf %d before and %d after reordering, of %d flops in %d runs" \
  $shared_before [shared_leaves $reordered_runs] $flop_count [llength $reordered_runs]]

# Time the built tree
# Port budgets count from the mean clock arrival at the registers, so the constraints are read again
# now that the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
update_timing
file mkdir $build_dir/reports
report_clock_skew > $build_dir/reports/10_cts.skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold
# Setup is repaired at the slow corner and hold at the fast one, with the hold buffer HB1xp67 free.
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement

# Report the result
# With both corners loaded, setup slack is the slow corner's and hold slack the fast one's.
update_timing
report_sinks "after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
set report $build_dir/reports/10_cts.timing
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 3 >> $report
report_checks -path_delay min -group_path_count 3 >> $report

save_stage 10_cts
