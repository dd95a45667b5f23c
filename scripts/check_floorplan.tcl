# Floorplan and scan check

source flow/settings.tcl
set def_file $::env(DEF)
set sizes_file $::env(SIZES)
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "check: ok   $text"
  } else {
    puts "check: FAIL $text"
    incr ::failures
  }
}

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Read the layout
foreach file [list $def_file $sizes_file] {
  if {![file readable $file]} {
    puts "check: FAIL cannot read $file"
    exit 1
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: reading $def_file"

# Check the outline
set sizes [dict create {*}[read [open $sizes_file]]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set start [expr {([dict get $sizes cell_area] + [dict get $sizes macro_area]) / ($core_width * $core_height)}]
# The outline was sized at RTL freeze from 62% and stays fixed since, so the starting utilization of a
# later netlist is shown and not judged.
puts [format "check: note starting utilization %.1f%% (%.1f%% at RTL freeze)" [expr {100 * $start}] [expr {100 * $core_utilization}]]
verdict [expr {abs($core_width - $core_sites * $site_width) < 0.001 && abs($core_height - $core_rows * $row_height) < 0.001}] \
  [format "core %.3f x %.3f um, frozen outline %d rows of %d sites" $core_width $core_height $core_rows $core_sites]
verdict [expr {abs($core_width / $core_height - $core_aspect) < 0.01}] \
  [format "core %.2f x %.2f um, aspect %.3f (%.2f planned)" $core_width $core_height [expr {$core_width / $core_height}] $core_aspect]

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$placed < 0.78}] [format "placed utilization %.1f%%, cells %.0f um2 (under 78%%)" [expr {100 * $placed}] $cell_area]
verdict [expr {[llength $macros] == 44}] "[llength $macros] macros (44 planned)"

# Check macro places and orientation
# Lane 0 is the north band (R0 and MY) and lane 1 the south band (MX and R180); every macro lies in
# the core, on the manufacturing grid, apart from every other.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set wrong {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend wrong "$name outside the core"
  }
  if {[regexp {g_lane\W*(\d)\W} $name -> lane]} {
    set north [expr {[$box yMin] > $middle}]
    if {($lane == 0) != $north} {
      lappend wrong "$name in the wrong band"
    }
    if {($lane == 0 && $orient ni {R0 MY}) || ($lane == 1 && $orient ni {MX R180})} {
      lappend wrong "$name turned $orient"
    }
  } elseif {$orient ni {R0 MY}} {
    lappend wrong "$name turned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name not fixed"
  }
}
verdict [expr {![llength $wrong]}] "macro bands and orientation [lrange $wrong 0 3]"

# Check channels and keep-outs
# Macros whose pin edges face each other keep the pin channel between them; standard cells keep the
# halo from every macro.
set overlaps {}
set narrow {}
foreach a $macros {
  set box_a [$a getBBox]
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set box_b [$b getBBox]
    set gap_x [expr {max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax])}]
    set gap_y [expr {max([$box_a yMin], [$box_b yMin]) - min([$box_a yMax], [$box_b yMax])}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend overlaps "[$a getName] [$b getName]"
    }
    set a_faces_east [expr {[$a getOrient] in {MY R180}}]
    set b_faces_west [expr {[$b getOrient] in {R0 MX}}]
    if {$gap_y < 0 && $gap_x >= 0 && [$box_a xMax] <= [$box_b xMin] && $a_faces_east && $b_faces_west} {
      set channel [expr {[[$a getMaster] getName] eq "fakeram_256x128" ? $pair_channel : $regfile_channel}]
      if {[microns $gap_x] < $channel - 0.1} {
        lappend narrow [format "%s %.2f um" [$a getName] [microns $gap_x]]
      }
    }
  }
}
verdict [expr {![llength $overlaps]}] "no macros overlap [lrange $overlaps 0 1]"
verdict [expr {![llength $narrow]}] "pin channels at least $pair_channel um (RAM) and $regfile_channel um (register file) [lrange $narrow 0 1]"

set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
set intruders 0
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a $macro_halo um macro keep-out"

# Check pin sides
set sides {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] isSpecial]} continue
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    lappend sides "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $dbu} {
    set side west
  } elseif {$x >= [$die xMax] - $dbu} {
    set side east
  } elseif {$y <= [$die yMin] + $dbu} {
    set side south
  } else {
    set side north
  }
  set wanted [expr {[string match acc_* $name] ? "west" : ([string match mesh_* $name] ? "east" : "south")}]
  if {$side ne $wanted} {
    lappend sides "$name on the $side edge"
  }
  if {[string range $layer 1 end] > 7} {
    lappend sides "$name on $layer"
  }
}
verdict [expr {![llength $sides]}] "acc_* west, mesh_* east, others south, pins on M7 or below [lrange $sides 0 3]"

# Check routing layers
set top [lindex [split $signal_layers -] 1]
set high {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [string range [[$shape getTechLayer] getName] 1 end] > 7} {
      lappend high [$net getName]
      break
    }
  }
}
verdict [expr {$top eq "M7" && [lindex [split $clock_layers -] 1] eq "M7" && ![llength $high]}] \
  "signals on $signal_layers, clocks on $clock_layers, [llength $high] nets above M7"

# Trace the chains
# Each chain runs from scan_in through SI and QN of its flops, and through buffers and lockup latches,
# to scan_out.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
proc driven {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A buffer or inverter has one signal input and one output
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Find the next chain element behind a net, looking through the buffers that repair put on it
# Repair can hang a flop's scan input on a far leaf of its neighbour's functional buffer tree (run R42:
# 15 inverters behind a FIFO read pointer), so the search goes 40 repeaters deep.
proc next_link {net depth} {
  if {$depth > 40} {
    return {}
  }
  set behind {}
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list flop $inst]
    } elseif {$master eq $::lockup_cell && $pin eq "D"} {
      return [list lockup $inst]
    } elseif {[repeater $inst]} {
      lappend behind [driven $inst]
    }
  }
  foreach next $behind {
    set found [next_link $next [expr {$depth + 1}]]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

proc reaches_port {net port depth} {
  if {[$port getNet] eq $net} {
    return 1
  }
  if {$depth > 40} {
    return 0
  }
  foreach iterm [sinks $net] {
    set inst [$iterm getInst]
    if {[repeater $inst] && [reaches_port [driven $inst] $port [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

set lengths {}
set broken {}
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set last NULL
  while {$net ne "NULL" && $length < 100000} {
    lassign [next_link $net 0] kind inst
    if {$kind eq "flop"} {
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
    } elseif {$kind eq "lockup"} {
      incr lockups
      set net [driven $inst]
    } else {
      break
    }
  }
  if {$last eq "NULL" || ![reaches_port [[$last findITerm QN] getNet] $scan_out 0]} {
    lappend broken $chain
  }
  lappend lengths $length
}
set stitched [expr {[tcl::mathop::+ {*}$lengths] > 0}]
if {$stitched} {
  verdict [expr {![llength $broken]}] "$scan_chains chains reach scan_out [expr {[llength $broken] ? "but for $broken" : ""}]"
  verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
    "chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
  set flops 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  verdict [expr {$flops == [tcl::mathop::+ {*}$lengths]}] "every one of $flops scan flops on a chain"
} else {
  puts "check: note chains are not stitched in this layout"
}

if {$failures} {
  puts "check: $failures failed"
  exit 1
}
puts "check: all passed"
