# Global placement

source flow/common.tcl
load_stage 5_scan_swap

# Keep the egress ports beside their pins
# The mesh output pins stand in the middle of the east edge and the access output pins in the middle
# of the west edge. Each port's output registers, its skid registers and the ready logic that enables
# them must sit there: the mesh outputs have 340 ps from the register to the pin, and mesh_out_tready
# has 340 ps to reach every enable (the access port 440 ps each). Left free, the placer put the whole mesh port 240 um west of its pins,
# near the access-to-mesh payload buffer that feeds it, and the outputs missed their budget by up to
# 95 ps at the route stage of run R10; kept east alone, it drew part of the access port after it. Each
# region spans the middle band over the given width from the core's edge; other cells may share it.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set width [expr {round($port_region_width * $dbu)}]
set y0 [expr {[$core yMin] + round($port_region_y0 * $dbu)}]
set y1 [expr {[$core yMax] - round($port_region_y0 * $dbu)}]
foreach {name pattern side} $port_regions {
  set region [odb::dbRegion_create $block $name]
  if {$side eq "east"} {
    odb::dbBox_create $region [expr {[$core xMax] - $width}] $y0 [$core xMax] $y1
  } else {
    odb::dbBox_create $region [$core xMin] $y0 [expr {[$core xMin] + $width}] $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "global_place: no cell matches $pattern"
  }
  puts "global_place: $members cells of $name kept along the $side edge"
}

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Pull the port registers to their pins
# Each stream port has 320 to 440 ps between its register and the pin, so the register must sit
# beside the pin. The placer puts it halfway to its fan-in near the die centre, so it is moved to the
# pin here and the detailed placer legalizes it.
set inset [expr {round(4.0 * [$block getDefUnits])}]
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
  if {![regexp {^(acc|mesh)_(in|out)_} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x < [$core xMin] + $inset} {
    set x [expr {[$core xMin] + $inset}]
  } else {
    set x [expr {[$core xMax] - $inset}]
  }
  # follow an output back to its register through the inverters and buffers in between: the scan
  # flops have only QN, and timing-driven placement may have added a chain of repeaters; a gate that
  # drives the pin itself is looked through once
  set insts {}
  set frontier {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend insts $inst
    if {[$term isOutputSignal]} {
      lappend frontier $inst
    }
  }
  set depth 0
  while {[llength $frontier] && $depth < 8} {
    set next {}
    foreach inst $frontier {
      set master [$inst getMaster]
      if {[$master isSequential] || ($depth > 0 && ![regexp {^(INV|BUF)} [$master getName]])} {
        continue
      }
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        foreach source [[$input getNet] getITerms] {
          if {[$source isOutputSignal]} {
            lappend insts [$source getInst]
            lappend next [$source getInst]
          }
        }
      }
    }
    set frontier $next
    incr depth
  }
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isSequential] || [string match INV* [$master getName]] || [string match BUF* [$master getName]]} {
      $inst setLocation $x $pin_y
      incr moved
    }
  }
}
puts "global_place: $moved port registers and inverters moved to their pins"
detailed_placement

# Report the first timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 6_global_place
