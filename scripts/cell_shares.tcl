# Hold buffer, SLVT and utilization shares

source flow/settings.tcl
set def_file $::env(DEF)
set hold_limit 7.0
set slvt_limit 35.0
set utilization_limit 78.0
set failures 0

proc verdict {ok text} {
  if {$ok} {
    puts "shares: ok   $text"
  } else {
    puts "shares: FAIL $text"
    incr ::failures
  }
}

# Read the layout
if {![file readable $def_file]} {
  puts "shares: FAIL cannot read $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "shares: reading $def_file"

# Sum the areas by kind
# Hold buffers are the cells that hold repair inserts and every delay cell, wherever it came from, so
# the share is an upper bound. Fill and tap cells count as neither logic nor SLVT.
set cell_area 0.0
set hold_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
set hold_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch -glob -- [$master getType] {
    CORE_SPACER {
      continue
    }
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$name in $hold_cells || [string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL $name]} {
    incr slvt_count
  }
}
if {$cells == 0} {
  puts "shares: FAIL no standard cells in $def_file"
  exit 1
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_count / $cells}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Print the summary
puts [format "shares: %-30s %10s %12s %8s" figure count area_um2 share]
puts [format "shares: %-30s %10d %12.1f %7.1f%%" "logic cells" $cells $cell_area 100.0]
puts [format "shares: %-30s %10d %12.1f %7.1f%%" "hold buffers and delay cells" $hold_count $hold_area $hold_share]
puts [format "shares: %-30s %10d %12s %7.1f%%" "SLVT cells" $slvt_count "" $slvt_share]
puts [format "shares: %-30s %10s %12.1f %7.1f%%" "cells, taps and macros" "" [expr {$cell_area + $tap_area + $macro_area}] $utilization]

# Judge the limits
verdict [expr {$hold_share < $hold_limit}] [format "hold buffers %.2f%% of cell area (under %.0f%%)" $hold_share $hold_limit]
verdict [expr {$slvt_share <= $slvt_limit}] [format "SLVT %.2f%% of instances (%.0f%% at most)" $slvt_share $slvt_limit]
verdict [expr {$utilization < $utilization_limit}] [format "utilization %.1f%% of the core (under %.0f%%)" $utilization $utilization_limit]

if {$failures} {
  puts "shares: $failures failed"
  exit 1
}
puts "shares: all passed"
