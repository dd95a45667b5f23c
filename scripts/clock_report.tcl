# Clock insertion and skew report

source flow/settings.tcl
set def_file $::env(DEF)
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/mtf_func.sdc"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set spef_file [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set table_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set summary_file [expr {[info exists ::env(SUMMARY)] ? $::env(SUMMARY) : ""}]

# Limits, in ps at the slow corner
set insertion_cap 380.0
set window_low 320.0
set window_high 380.0
set skew_limit 60.0
set port_patterns {acc_* mesh_* reg_*}
set failures 0

set summary_rows {}

proc verdict {ok text} {
  if {$ok} {
    puts "clock: ok   $text"
  } else {
    puts "clock: FAIL $text"
    incr ::failures
  }
  lappend ::summary_rows [join [list verdict $::corner [expr {$ok ? "ok" : "FAIL"}] $text] "\t"]
}

# Read the layout
foreach file [concat $def_file $sdc_file $spef_file] {
  if {![file readable $file]} {
    puts "clock: FAIL cannot read $file"
    exit 1
  }
}
if {$corner ni {slow fast}} {
  puts "clock: FAIL unknown corner $corner"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "clock: reading $def_file with $spef_file at the $corner corner"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "clock: reading $def_file with placement estimates at the $corner corner"
}

# Collect the sinks of each clock
# Clock gates pass the clock on and are no sinks. Every macro input that carries a clock is one.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [get_cells [$inst getName]]
  }
}
array set latency {}
array set kind {}
array set domain {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  foreach macro $macro_cells {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      if {[get_property $pin is_clock] && $name in [lmap other [get_property $pin clocks] {get_name $other}]} {
        lappend pins $pin
      }
    }
  }
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {$cell in $macro_cells} {
      set type macro
    } else {
      set gate 0
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $out is_clock]} {
          set gate 1
        }
      }
      if {$gate} {
        continue
      }
      set type register
    }
    set full [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      puts "clock: FAIL no arrival at $full"
      incr failures
      continue
    }
    set latency($full) $arrival
    set kind($full) $type
    set domain($full) $name
  }
}
if {![array size latency]} {
  puts "clock: FAIL no clock sinks found"
  exit 1
}
puts "clock: [array size latency] sinks found"

# Check that every clock reaches its sinks
# A clock net cut in the layout leaves its registers without a clock, so they drop out of the lists
# above instead of failing there.
set reached [lsort -unique [lmap name [array names domain] {set domain($name)}]]
foreach clock [all_clocks] {
  if {[get_name $clock] ni $reached} {
    puts "clock: FAIL no sinks of [get_name $clock] found"
    exit 1
  }
}

# Mark the port registers
# A port register is the first register that a data input reaches, or the last one before a data
# output, through any logic between them.
set block [ord::get_db_block]
array set port_register {}
array set seen {}
array set register {}
foreach name [array names latency] {
  set register([file dirname $name]) 1
}

proc mark_register {inst} {
  foreach iterm [$inst getITerms] {
    set full [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[info exists ::latency($full)]} {
      set ::port_register($full) 1
    }
  }
}

proc follow {net direction} {
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[info exists ::seen($direction,[$net getName])] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set ::seen($direction,[$net getName]) 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {($direction eq "forward") == [$iterm isOutputSignal]} {
          continue
        }
        if {[info exists ::register([string map {\\ {}} [$inst getName]])] || [$master isBlock]} {
          mark_register $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" &&
              ($direction eq "forward") == [$other isOutputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
}

foreach pattern $port_patterns {
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    follow $net [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  }
}
puts "clock: [array size port_register] port registers found"

# Summarize by clock and kind
proc summary {label names} {
  if {![llength $names]} {
    puts [format "clock: %-28s %6d" $label 0]
    lappend ::summary_rows [join [list group $::corner $label 0 - - - -] "\t"]
    return {}
  }
  set values [lmap name $names {set ::latency($name)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock: %-28s %6d %8.1f %8.1f %8.1f %8.1f" $label [llength $names] $low $mean $high [expr {$high - $low}]]
  lappend ::summary_rows [join [list group $::corner $label [llength $names] \
    {*}[lmap value [list $low $mean $high [expr {$high - $low}]] {format %.1f $value}]] "\t"]
  list $low $high
}

puts [format "clock: %-28s %6s %8s %8s %8s %8s" group sinks min mean max spread]
set clocks [lsort -unique [lmap name [array names domain] {set domain($name)}]]
array set range {}
foreach clock $clocks {
  set sinks [lmap name [array names domain] {expr {$domain($name) eq $clock ? $name : [continue]}}]
  set registers [lmap name $sinks {expr {$kind($name) eq "register" ? $name : [continue]}}]
  set macros [lmap name $sinks {expr {$kind($name) eq "macro" ? $name : [continue]}}]
  set ports [lmap name $sinks {expr {[info exists port_register($name)] ? $name : [continue]}}]
  summary "$clock registers" $registers
  summary "$clock macro clock pins" $macros
  set range($clock,ports) [summary "$clock port registers" $ports]
  set range($clock,all) [summary "$clock all sinks" $sinks]
}

# Write every sink
if {$table_file ne ""} {
  set table [open $table_file w]
  puts $table "clock\tkind\tport\tlatency_ps\tpin"
  foreach name [lsort [array names latency]] {
    puts $table [format "%s\t%s\t%d\t%.1f\t%s" $domain($name) $kind($name) [info exists port_register($name)] $latency($name) $name]
  }
  close $table
  puts "clock: wrote [array size latency] sinks to $table_file"
}

# List the macro clock pins
foreach name [lsort [array names latency]] {
  if {$kind($name) eq "macro"} {
    puts [format "clock: macro %-8s %7.1f  %s" $domain($name) $latency($name) $name]
  }
}

# Judge the targets
# Insertion and the port window are the slow corner's figures. Skew is judged at every corner.
foreach clock $clocks {
  lassign $range($clock,all) low high
  if {$corner eq "slow"} {
    set above [llength [lmap name [array names domain] {
      expr {$domain($name) eq $clock && $latency($name) > $insertion_cap ? $name : [continue]}
    }]]
    verdict [expr {$high <= $insertion_cap}] \
      [format "%s insertion %.1f ps at most, %d sinks above the cap (cap %.0f)" $clock $high $above $insertion_cap]
    if {[llength $range($clock,ports)]} {
      lassign $range($clock,ports) port_low port_high
      verdict [expr {$port_low >= $window_low && $port_high <= $window_high}] \
        [format "%s port registers %.1f to %.1f ps (window %.0f to %.0f)" $clock $port_low $port_high $window_low $window_high]
    } else {
      verdict 0 "$clock has no port registers"
    }
  }
  verdict [expr {$high - $low <= $skew_limit}] [format "%s skew over registers and macro clock pins %.1f ps (limit %.0f)" $clock [expr {$high - $low}] $skew_limit]
}

# Write the summary
if {$summary_file ne ""} {
  set summary [open $summary_file w]
  puts $summary [join $summary_rows "\n"]
  puts $summary [join [list result $corner [expr {$failures ? "FAIL" : "ok"}] $failures [array size latency]] "\t"]
  close $summary
  puts "clock: wrote the summary to $summary_file"
}

if {$failures} {
  puts "clock: $failures failed"
  exit 1
}
puts "clock: all passed"
