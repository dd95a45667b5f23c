# Abstract timing against the flat block

source flow/settings.tcl
set view_dir $::env(VIEWS)
set corner $::env(CORNER)
set flat_file $::env(FLAT)
set work_dir $::env(WORK)
set tolerance $::env(TOLERANCE)
set held_file $::env(HELD)
set lef_file $view_dir/mtf.lef
set lib_file $view_dir/mtf_$corner.lib
set sdc_file $view_dir/mtf_func.sdc

foreach file [list $lef_file $lib_file $sdc_file $flat_file $held_file] {
  if {![file readable $file]} {
    puts "check_views: FAIL cannot read $file"
    exit 1
  }
}

# Read the abstract and the model
read_lef $tech_lef
read_lef $lef_file
read_liberty $lib_file
set master [[ord::get_db] findMaster mtf]
if {$master eq "NULL"} {
  puts "check_views: FAIL $lef_file has no macro mtf"
  exit 1
}

# Write a top that holds only the block
# Every signal pin of the abstract becomes a port of the same name, buses by their ranges.
array set low {}
array set high {}
array set direction {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set bit -1
  regexp {^(.+)\[([0-9]+)\]$} $name -> name bit
  if {![info exists direction($name)]} {
    set direction($name) [string tolower [$mterm getIoType]]
    set low($name) $bit
    set high($name) $bit
  }
  set low($name) [expr {min($low($name), $bit)}]
  set high($name) [expr {max($high($name), $bit)}]
}
file mkdir $work_dir
set top_file $work_dir/mtf_top.v
set top [open $top_file w]
set names [lsort [array names direction]]
puts $top "module mtf_top ([join $names {, }]);"
foreach name $names {
  set range [expr {$high($name) >= 0 ? "\[$high($name):$low($name)\] " : ""}]
  puts $top "  $direction($name) $range$name;"
}
puts $top "  mtf u_mtf ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design mtf_top
puts "check_views: $lef_file and $lib_file under a top of [llength $names] ports"

# Take the clocks and the case analysis of the block's own constraints
set sdc [open $sdc_file]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_case_analysis) } $line]} {
    eval $line
  }
}
close $sdc

# Propagate the clocks
# The models carry the block's tree as clock tree path arcs, which count only on a propagated clock.
# On an ideal one the setup slack fell by the shortest tree path (282 ps at SS) and hold slack rose by
# the longest (392 ps).
set_propagated_clock [all_clocks]
if {![llength [all_clocks]]} {
  puts "check_views: FAIL no clocks in $sdc_file"
  exit 1
}

# Read the flat block's results
set flat [open $flat_file]
set lines [split [string trimright [read $flat] "\n"] "\n"]
close $flat
if {[lindex $lines 0] ne [join {port setup_clock setup_arrival setup_slack setup_end hold_clock hold_arrival hold_slack hold_end} "\t"]} {
  puts "check_views: FAIL $flat_file has no header"
  exit 1
}

# Compare the held inputs with the flat block's
# The flat block is timed in sign-off's func mode, so the hand-off SDC must hold the same inputs.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held "[get_full_name $port]=$value"
  }
}
set held [lsort $held]
set source [open $held_file]
set flat_held [string trim [read $source]]
close $source
set cases_same [expr {$held eq $flat_held}]
if {$cases_same} {
  puts "check_views: $sdc_file holds the same inputs as sign-off's func mode: $held"
} else {
  puts "check_views: FAIL $sdc_file holds {$held}, the flat block in sign-off's func mode {$flat_held}"
}

# Check that the model has no arcs on the held inputs
# A model written with the test pins free keeps setup and hold arcs on them, which the chip would time
# although it ties those pins.
foreach entry $flat_held {
  set name [lindex [split $entry =] 0]
  set sources [lmap edge [get_timing_edges -to [get_pins u_mtf/$name]] {get_full_name [get_property $edge from_pin]}]
  set arcs [lsearch -all -inline -glob $sources u_mtf/*]
  if {[llength $arcs]} {
    puts "check_views: FAIL $lib_file has [llength $arcs] arcs on $name, which sign-off's func mode holds"
    set cases_same 0
  }
}

# Time each port through the model
# The flat block's arrival at the port is the neighbour's launch at the block's own insertion, so the
# top sets it as the input delay on its ideal clock.
set failures 0
set compared 0
puts [format "check_views: %-18s %-5s %10s %10s %8s" port check flat_ps model_ps diff_ps]
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  if {[llength $fields] != 9} {
    puts "check_views: FAIL unparsed line in $flat_file: $line"
    incr failures
    continue
  }
  lassign $fields port setup_clock setup_arrival setup_slack setup_end hold_clock hold_arrival hold_slack hold_end
  set pin [get_ports -quiet $port]
  if {![llength $pin]} {
    puts "check_views: FAIL the abstract has no port $port"
    incr failures
    continue
  }
  set_input_delay -clock $setup_clock -max $setup_arrival $pin
  set_input_delay -clock $hold_clock -min $hold_arrival $pin
  foreach check {setup hold} delay {max min} flat_slack [list $setup_slack $hold_slack] {
    set ends [find_timing_paths -from $pin -path_delay $delay]
    if {![llength $ends]} {
      puts "check_views: FAIL no $check arc from $port in the model"
      incr failures
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set diff [expr {$slack - $flat_slack}]
    set ok [expr {abs($diff) <= $tolerance}]
    puts [format "check_views: %-18s %-5s %10.2f %10.2f %8.2f %s" $port $check $flat_slack $slack $diff [expr {$ok ? "ok" : "FAIL"}]]
    incr compared
    if {!$ok} {
      incr failures
    }
  }
}

if {$failures || !$compared || !$cases_same} {
  puts "check_views: FAIL $failures of $compared slacks at the $corner corner differ by more than $tolerance ps or are missing[expr {$cases_same ? "" : ", and the case analysis is not sign-off's"}]"
  exit 1
}
puts "check_views: PASS $compared slacks at the $corner corner within $tolerance ps of the flat block"
