# Global placement

source flow/common.tcl
load_stage 5_scan_swap

# Place for timing and routes
global_placement -timing_driven -routability_driven -density $place_density

# Pull the port registers to their pins
# Each stream port has 320 to 440 ps between its register and the pin, so the register must sit
# beside the pin. The placer puts it halfway to its fan-in near the die centre, so it is moved to the
# pin here and the detailed placer legalizes it.
set block [ord::get_db_block]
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
  # follow an output back through the inverter that the QN-only scan flops need
  set insts {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend insts $inst
    if {[$term isOutputSignal] && ![[$inst getMaster] isSequential]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal]} {
              lappend insts [$source getInst]
            }
          }
        }
      }
    }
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
