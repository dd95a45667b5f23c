# Clock ECO procedures: sizing, trimming and lifting clock cells on the routed design

# The clock ECO stage and the clock trim stage source this file after loading their design. Each
# sets clock_log, the word that begins its log lines.

# Aim and floor, in ps at SS
# The cap is 380 ps and the skew limit 60 ps. Leaves above the aim are sized, which leaves some ps
# for the stages behind this one, and no change may bring a sink earlier than the floor, 1 ps above
# the port register window's 320 ps. A sink that the tree already puts earlier (an early macro clock
# pin) must not come earlier still, so the floor of a trial is the lower of the two.
set clock_aim 374.0
set window_floor 321.0

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_clock_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc clock_input {inst} {
  expr {[is_clock_gate $inst] ? "CLK" : "A"}
}

proc clock_output {inst} {
  expr {[is_clock_gate $inst] ? "GCLK" : "Y"}
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc late_arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

# Every clock pin below a clock cell, through clock buffers and gates
proc sinks_below {inst} {
  set sinks {}
  set net [[$inst findITerm [clock_output $inst]] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set below [$iterm getInst]
    if {([is_clock_gate $below] || [is_clock_buffer $below]) && [[$iterm getMTerm] getName] eq [clock_input $below]} {
      lappend sinks {*}[sinks_below $below]
    } else {
      lappend sinks [list $below [[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# Collect the register and macro clock pins of each clock by leaf net
proc leaf_table {} {
  set table [dict create]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[is_clock_gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
        continue
      }
      dict lappend table [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
    }
  }
  return $table
}

proc report_pins {label} {
  set values [concat {*}[dict values [leaf_table]]]
  set above 0
  foreach value $values {
    if {$value > $::clock_aim} {
      incr above
    }
  }
  puts [format "$::clock_log: %s, %d clock pins, %.1f to %.1f ps, %d above the aim of %.1f ps" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $above $::clock_aim]
}

# The latest sink below a clock cell
proc latest_below {inst} {
  set latest 0.0
  foreach sink [sinks_below $inst] {
    set latest [expr {max($latest, [late_arrival {*}$sink])}]
  }
  return $latest
}

# Route the nets that changed since global_route -start_incremental, and extract again
proc route_again {label} {
  global_route -end_incremental
  detailed_route -output_drc $::build_dir/reports/12_clock_eco.drc -verbose 1
  set left [mend_markers $::build_dir/reports/12_clock_eco.drc]
  if {$left > 0} {
    error "$::clock_log: $left router markers left after $label"
  }
  extract_parasitics -ext_model_file $::rules -for_timing
}

# Sizes that a clock cell may take: the tree's own SLVT buffers, and the LVT clock gates
proc sizes_of {inst} {
  set master [[$inst getMaster] getName]
  if {[is_clock_gate $inst]} {
    return [lmap size {x1 x2 x2p67DC x3 x4 x4DC x5 x5p33DC x6p67DC x8DC} {string cat ICG $size _ASAP7_75t_L}]
  }
  if {[string match *_75t_SL $master]} {
    return [lmap size {x4f x6f x8 x10 x12f x16f x24} {string cat BUF $size _ASAP7_75t_SL}]
  }
  return {}
}

proc resize {inst master} {
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# Size in rounds
# A late leaf hangs under a small gate copy and a leaf buffer whose delays come on top of its
# neighbours' (run R46: a BUFx4f with four gate copies took 31 ps and an ICGx1 with three registers
# 33 ps). For each leaf whose latest sink lies above the aim, the cell that drives it and the six
# cells above that are tried at each size on the extracted wires, judged by the latest sink over all
# the branches of the cell above it, since a larger cell loads its driver and delays its neighbours.
# Each keeps the size that brings that sink under the aim with the least gain, or else the one that
# brings it earliest (proc enough). With the leaf's driver and two cells above it, the latest sink
# stayed at 384 ps, behind a branch with one buffer level more than its neighbours; with seven cells
# it came to 380 ps. Taking the earliest size every time instead of the least that serves brought
# registers earlier than the cap needs, and left less room for the lifts (record 018, runs K11 and
# K12).
proc late_leaves {} {
  set late {}
  dict for {net values} [leaf_table] {
    set latest [tcl::mathfunc::max {*}$values]
    if {$latest > $::clock_aim} {
      lappend late [list [$::block findNet $net] $latest]
    }
  }
  lsort -real -decreasing -index 1 $late
}

proc hand_placed {inst} {
  expr {[$inst isDoNotTouch] || [regexp {^clk_(trunk|pad|macro_root)} [$inst getName]]}
}

# Choose among trials {size latest own}: the size that brings the latest sink under the aim with the
# least gain, so that registers come no earlier than the cap needs and keep their setup, or else
# the size that gives the earliest latest sink, and of equal ones the earliest own branch
proc enough {trials} {
  set under {}
  foreach trial $trials {
    if {[lindex $trial 1] <= $::clock_aim} {
      lappend under $trial
    }
  }
  if {[llength $under]} {
    return [lrange [lindex [lsort -real -decreasing -index 1 $under] 0] 0 1]
  }
  set best [lindex $trials 0]
  foreach trial [lrange $trials 1 end] {
    if {[lindex $trial 1] < [lindex $best 1] - 0.05 ||
        (abs([lindex $trial 1] - [lindex $best 1]) <= 0.05 && [lindex $trial 2] < [lindex $best 2] - 0.05)} {
      set best $trial
    }
  }
  lrange $best 0 1
}

proc size_round {round} {
  set late [late_leaves]
  if {![llength $late]} {
    return 0
  }
  global_route -start_incremental
  array set done {}
  set changes 0
  foreach entry $late {
    lassign $entry net latest
    set cell [driver $net]
    set cells {}
    while {$cell ne "" && [llength $cells] < 7} {
      lappend cells $cell
      set cell [driver [[$cell findITerm [clock_input $cell]] getNet]]
    }
    foreach cell $cells {
      if {[info exists done([$cell getName])] || [hand_placed $cell] || ![llength [sizes_of $cell]]} {
        continue
      }
      set done([$cell getName]) 1
      set scope [driver [[$cell findITerm [clock_input $cell]] getNet]]
      if {$scope eq ""} {
        continue
      }
      set original [[$cell getMaster] getName]
      set first_scope [latest_below $scope]
      if {$first_scope <= $::clock_aim} {
        continue
      }
      set trials [list [list $original $first_scope [latest_below $cell]]]
      foreach master [sizes_of $cell] {
        if {$master ne $original} {
          resize $cell $master
          lappend trials [list $master [latest_below $scope] [latest_below $cell]]
        }
      }
      lassign [enough $trials] best best_scope
      resize $cell $best
      if {$best ne $original} {
        incr changes
        puts [format "$::clock_log: size round %d, %s %s -> %s, latest below %s %.1f -> %.1f ps" $round [$cell getName] \
          $original $best [$scope getName] $first_scope $best_scope]
      }
    }
  }
  if {!$changes} {
    global_route -end_incremental
    return 0
  }
  detailed_placement
  check_placement
  route_again "size round $round"
  report_pins "after size round $round, $changes cells resized"
  return $changes
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Trim the latest paths
# Sizing by branch leaves the whole clk tree a little late against the cap, with its earliest sinks
# above the port register window's 320 ps. The cells on the clock paths of the latest sinks, from
# their leaves up to the clk port, then take in turn the size that brings that sink under the aim
# with the least gain, or else earliest, without a later latest sink over the whole tree and with
# every sink above the window's floor. Several
# leaves lie within a ps of the latest, so each round takes the latest sinks of several leaves, and
# the rounds go on while they change cells. The macro branch and its pads hang on the port beside
# the trunk and keep their sizes.
proc clock_pins {} {
  set pins {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {![is_clock_gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc extremes {pins} {
  set low 1e9
  set high -1e9
  set latest ""
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value < $low} {
      set low $value
    }
    if {$value > $high} {
      set high $value
      set latest $pin
    }
  }
  list $low $high $latest
}

proc trim_latest {round} {
  set pins [clock_pins]
  lassign [extremes $pins] low high
  set ranked {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {$value > $::clock_aim} {
      lappend ranked [list $pin $value]
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]
  set targets {}
  array set leaf_seen {}
  foreach entry $ranked {
    set net [get_full_name [get_nets -of_objects [lindex $entry 0]]]
    if {![info exists leaf_seen($net)]} {
      set leaf_seen($net) 1
      lappend targets [lindex $entry 0]
    }
    if {[llength $targets] >= $::trim_paths} {
      break
    }
  }
  global_route -start_incremental
  set changes 0
  array set done {}
  foreach target $targets {
    set cell [driver [$::block findNet [get_full_name [get_nets -of_objects $target]]]]
    while {$cell ne ""} {
      set above [driver [[$cell findITerm [clock_input $cell]] getNet]]
      if {[info exists done([$cell getName])] || [regexp {^clk_(pad|macro)} [$cell getName]] || ![llength [sizes_of $cell]]} {
        set cell $above
        continue
      }
      set done([$cell getName]) 1
      set touch [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      set original [[$cell getMaster] getName]
      set first_value [get_property $target arrival_max_rise]
      set trials [list [list $original $first_value $first_value]]
      foreach master [sizes_of $cell] {
        if {$master eq $original} {
          continue
        }
        resize $cell $master
        set value [get_property $target arrival_max_rise]
        if {$value < $first_value - 0.05} {
          lassign [extremes $pins] trial_low trial_high
          if {$trial_low >= min($::window_floor, $low) && $trial_high <= $high + 0.01} {
            lappend trials [list $master $value $value]
          }
        }
      }
      lassign [enough $trials] best best_value
      resize $cell $best
      $cell setDoNotTouch $touch
      if {$best ne $original} {
        incr changes
        lassign [extremes $pins] low high
        puts [format "$::clock_log: trim round %d, %s %s -> %s, %s %.1f -> %.1f ps, clock pins %.1f to %.1f ps" $round \
          [$cell getName] $original $best [get_full_name $target] $first_value $best_value $low $high]
      }
      set cell $above
    }
  }
  if {!$changes} {
    global_route -end_incremental
    return 0
  }
  detailed_placement
  check_placement
  route_again "trim round $round"
  report_pins "after trim round $round, $changes cells resized"
  return $changes
}

# Late paths trimmed in each round
set trim_paths 16

# Lift the latest branch
# After sizing, the latest sinks hang behind one buffer level more than their neighbours (run R46's
# layout: clkbuf_leaf_1019 with three gates behind another leaf buffer whose input slew is 79 ps).
# The clock cell at the head of each level of the latest sink's path is tried on the net one level
# up, skipping its driver, in a trial on the routed and extracted wires; it stays there where the
# latest sink over the whole tree comes earlier by 0.3 ps or more with no sink below the trial's
# floor, and the trial is taken back otherwise. A driver left without load goes.
proc lift_latest {} {
  set pins [clock_pins]
  set lifted 0
  for {set round 1} {$round <= $::lift_rounds} {incr round} {
    lassign [extremes $pins] low high latest
    set cells {}
    set cell [driver [$::block findNet [get_full_name [get_nets -of_objects $latest]]]]
    while {$cell ne "" && [llength $cells] < $::lift_depth} {
      lappend cells $cell
      set cell [driver [[$cell findITerm [clock_input $cell]] getNet]]
    }
    set kept 0
    foreach cell $cells {
      set pin [$cell findITerm [clock_input $cell]]
      set old_net [$pin getNet]
      set parent [driver $old_net]
      if {$parent eq "" || ![is_clock_buffer $parent] || [hand_placed $parent]} {
        continue
      }
      set new_net [[$parent findITerm A] getNet]
      open_trial
      global_route -start_incremental
      $pin disconnect
      $pin connect $new_net
      route_again "lifting [$cell getName]"
      lassign [extremes $pins] trial_low trial_high
      set keep [expr {$trial_low >= min($::window_floor, $low) && $trial_high < $high - 0.3}]
      puts [format "$::clock_log: lift round %d, %s from %s onto %s %s, clock pins %.1f to %.1f ps (before %.1f to %.1f)" \
        $round [$cell getName] [$old_net getName] [$new_net getName] [expr {$keep ? "kept" : "taken back"}] \
        $trial_low $trial_high $low $high]
      if {!$keep} {
        undo_trial
        continue
      }
      keep_trial
      if {![llength [loads_of $old_net]]} {
        set parent_name [$parent getName]
        global_route -start_incremental
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $old_net
        if {[$new_net getWire] ne "NULL"} {
          odb::dbWire_destroy [$new_net getWire]
        }
        route_again "removing $parent_name"
        puts "$::clock_log: $parent_name was left without load and goes"
      }
      incr lifted
      set kept 1
      break
    }
    if {!$kept} {
      break
    }
  }
  report_pins "after lifting $lifted branches"
  return $lifted
}

set lift_rounds 4
set lift_depth 4
