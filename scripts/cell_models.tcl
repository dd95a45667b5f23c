# Cell models from Liberty

proc liberty_expression {text} {
  set text [string map {! ~ * & + |} $text]
  regsub -all {\m1\M} $text {1'b1} text
  regsub -all {\m0\M} $text {1'b0} text
  return $text
}

proc read_library {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_cell {out name pins} {
  upvar 1 cell cell
  set inputs {}
  set outputs {}
  foreach pin $pins {
    switch -- [dict get $cell($pin) direction] {
      input {lappend inputs $pin}
      output {lappend outputs $pin}
    }
  }
  puts $out "module $name ([join [concat $outputs $inputs] {, }]);"
  foreach pin $inputs {
    puts $out "  input $pin;"
  }
  foreach pin $outputs {
    puts $out "  output $pin;"
  }

  # State of flip-flops and latches
  # Flip-flops update by nonblocking assignment, so that a zero-delay clock tree cannot race the data
  # that its own flops launch.
  if {[info exists cell(ff)]} {
    dict with cell(ff) {}
    set edge posedge
    if {[string match !* $clocked_on]} {
      set edge negedge
      set clocked_on [string range $clocked_on 1 end]
    }
    puts $out "  reg $state;"
    puts $out "  wire $complement = ~$state;"
    puts $out "  always @($edge $clocked_on) $state <= [liberty_expression $next_state];"
  }
  if {[info exists cell(latch)]} {
    dict with cell(latch) {}
    puts $out "  reg $state;"
    puts $out "  wire $complement = ~$state;"
    puts $out "  always @* if ([liberty_expression $enable]) $state = [liberty_expression $data_in];"
  }

  # The kit describes its clock gates by a state table, so the latch is written from the pin roles
  if {[info exists cell(gate)]} {
    puts $out "  reg IQ;"
    puts $out "  always @* if (~$cell(gate_clock)) IQ = [join $cell(gate_enables) { | }];"
  }

  foreach pin $outputs {
    if {[dict exists $cell($pin) function]} {
      puts $out "  assign $pin = [liberty_expression [dict get $cell($pin) function]];"
    }
  }
  puts $out "endmodule"
  puts $out ""
}

set output [lindex $argv 0]
set out [open $output w]
puts $out "// Generated from Liberty by scripts/cell_models.tcl"
puts $out "`timescale 1ns/1ps"
puts $out ""
set written 0

foreach path [lrange $argv 1 end] {
  set name ""
  set pins {}
  set pin ""
  set group ""
  set pattern {^\s*(cell|pin|ff|latch|timing|internal_power|leakage_power|statetable|pg_pin|clock_gat\w+|direction|function|state_function|clocked_on|next_state|enable|data_in)\s*[(:].*$}
  foreach line [regexp -all -inline -line $pattern [read_library $path]] {
    set line [string trim $line]

    # Start a new cell
    if {[regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> next]} {
      if {$name ne "" && [llength $pins]} {
        write_cell $out $name $pins
        incr written
      }
      array unset cell
      set name $next
      set pins {}
      set pin ""
      set group ""
      continue
    }
    if {$name eq ""} {
      continue
    }

    # Collect pins and their functions
    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set group pin
      if {![info exists cell($pin)]} {
        set cell($pin) {}
      }
      continue
    }
    if {[regexp {^(ff|latch)\s*\(\s*"?([^,"]+)"?\s*,\s*"?([^)"]+)"?\s*\)} $line -> group state complement]} {
      set cell($group) [dict create state $state complement $complement]
      continue
    }
    if {[regexp {^(timing|internal_power|leakage_power|statetable|pg_pin)\s*\(} $line -> kind]} {
      set group $kind
      continue
    }
    if {[regexp {^clock_gating_integrated_cell\s*:\s*"?latch_posedge} $line]} {
      set cell(gate) 1
      set cell(gate_enables) {}
      continue
    }
    if {![regexp {^([a-z_]+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      continue
    }
    switch -- $group/$key {
      pin/direction -
      pin/function -
      pin/state_function {
        set entry $cell($pin)
        dict set entry [expr {$key eq "direction" ? "direction" : "function"}] $value
        set cell($pin) $entry
        if {$key eq "direction" && $value in {input output} && $pin ni $pins} {
          lappend pins $pin
        }
      }
      pin/clock_gate_clock_pin {
        set cell(gate_clock) $pin
      }
      pin/clock_gate_enable_pin -
      pin/clock_gate_test_pin {
        lappend cell(gate_enables) $pin
      }
      ff/clocked_on -
      ff/next_state -
      latch/enable -
      latch/data_in {
        dict set cell($group) $key $value
      }
    }
  }
  if {$name ne "" && [llength $pins]} {
    write_cell $out $name $pins
    incr written
  }
}

# Physical cells without pins
foreach cell_name {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L} {
  puts $out "module $cell_name;\nendmodule\n"
}
close $out
puts "cell_models: $written cells written to $output"
