# Port timing of the flat block

source flow/settings.tcl
set corner $::env(CORNER)
set netlist $::env(NETLIST)
set spef_file $::env(SPEF)
set sdc_file $::env(SDC)
set ports $::env(PORTS)
set result_file $::env(RESULT)
set held_file $::env(HELD)

# Read the routed netlist at one corner
foreach file [list $netlist $spef_file $sdc_file] {
  if {![file readable $file]} {
    puts "port_timing: FAIL cannot read $file"
    exit 1
  }
}
if {$corner ni {slow fast}} {
  puts "port_timing: FAIL unknown corner $corner"
  exit 1
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design mtf
read_spef $spef_file

# Read the constraints as the views were written
# The Liberty models were written without the ports' driving cells and in sign-off's func mode, which
# holds the test pins at 0, so the flat block is timed the same way.
set ::env(SIGNOFF_MODE) func
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell
puts "port_timing: $netlist with $spef_file at the $corner corner"

# List the inputs that the case analysis holds
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held "[get_full_name $port]=$value"
  }
}
set held [lsort $held]
puts "port_timing: inputs held by case analysis: $held"

# Time each input to its registers
# The arrival at the port holds the neighbour's clock latency, which the abstract's top must repeat.
set rows {}
set failures 0
foreach port $ports {
  if {![llength [get_ports -quiet $port]]} {
    puts "port_timing: FAIL no port $port"
    incr failures
    continue
  }
  set row [list $port]
  foreach delay {max min} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
    if {![llength $ends]} {
      puts "port_timing: FAIL no $delay path from $port"
      incr failures
      continue
    }
    set end [lindex $ends 0]
    set first [lindex [get_property $end points] 0]
    set clock [get_name [get_property $end endpoint_clock]]
    set slack [get_property $end slack]
    set arrival [get_property $first arrival]
    lappend row $clock $arrival $slack [get_full_name [get_property $end endpoint]]
    puts [format "port_timing: %-18s %s slack %8.2f ps, port arrival %8.2f ps, clock %s, end %s" \
      $port $delay $slack $arrival $clock [get_full_name [get_property $end endpoint]]]
  }
  lappend rows [join $row "\t"]
}

# Write the results
if {$failures} {
  puts "port_timing: $failures failed"
  exit 1
}
set result [open $result_file w]
puts $result [join {port setup_clock setup_arrival setup_slack setup_end hold_clock hold_arrival hold_slack hold_end} "\t"]
puts $result [join $rows "\n"]
close $result
set result [open $held_file w]
puts $result $held
close $result
puts "port_timing: wrote [llength $rows] ports to $result_file"
