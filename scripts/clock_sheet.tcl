# Clock report for the hand-off

# Usage: tclsh clock_sheet.tcl OUTPUT RUN COMMIT LAYOUT REPORT_DIR
lassign $argv output run commit layout report_dir
set corners {slow fast}
set problems 0

proc problem {text} {
  puts "clock_sheet: FAIL $text"
  incr ::problems
}

proc read_lines {path} {
  if {![file readable $path]} {
    problem "cannot read $path"
    return {}
  }
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  return $lines
}

if {[llength $argv] != 5} {
  puts "clock_sheet: FAIL expected OUTPUT RUN COMMIT LAYOUT REPORT_DIR, got '$argv'"
  exit 1
}

# Read each corner's summary
set groups {}
set verdicts {}
array set result {}
foreach corner $corners {
  set result($corner) missing
  foreach line [read_lines $report_dir/clock_$corner.summary] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      group {
        if {[llength $fields] != 8 || [lindex $fields 1] ne $corner} {
          problem "unparsed group line in clock_$corner.summary: $line"
          continue
        }
        lappend groups [lrange $fields 1 end]
      }
      verdict {
        if {[llength $fields] != 4 || [lindex $fields 1] ne $corner || [lindex $fields 2] ni {ok FAIL}} {
          problem "unparsed verdict line in clock_$corner.summary: $line"
          continue
        }
        lappend verdicts [lrange $fields 1 end]
      }
      result {
        if {[llength $fields] != 5 || [lindex $fields 2] ni {ok FAIL} || ![string is integer -strict [lindex $fields 3]]} {
          problem "unparsed result line in clock_$corner.summary: $line"
          continue
        }
        set result($corner) [lindex $fields 2]
      }
      default {
        problem "unparsed line in clock_$corner.summary: $line"
      }
    }
  }
  if {$result($corner) eq "missing"} {
    problem "the $corner corner wrote no result"
  }
}

# Read each corner's sinks
array set latency {}
array set sink {}
foreach corner $corners {
  set lines [read_lines $report_dir/clock_$corner.tsv]
  if {[lindex $lines 0] ne "clock\tkind\tport\tlatency_ps\tpin"} {
    problem "clock_$corner.tsv has no header"
    continue
  }
  set count 0
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    lassign $fields clock kind port value pin
    if {[llength $fields] != 5 || $kind ni {register macro} || $port ni {0 1} || ![string is double -strict $value]} {
      problem "unparsed line in clock_$corner.tsv: $line"
      continue
    }
    set latency($corner,$pin) $value
    set sink($pin) [list $clock $kind $port]
    incr count
  }
  if {$count == 0} {
    problem "clock_$corner.tsv lists no sinks"
  }
  puts "clock_sheet: $count sinks at the $corner corner"
}

# Match the sinks of both corners
set pins [lsort [array names sink]]
foreach pin $pins {
  foreach corner $corners {
    if {![info exists latency($corner,$pin)]} {
      problem "$pin is missing at the $corner corner"
      break
    }
  }
}

# Stop on an incomplete corner
# A report that misses a corner or a sink would read as complete to the chip team, so none is written.
if {$problems} {
  file delete $output
  puts "clock_sheet: FAIL $problems problems, no report written"
  exit 2
}

# Write the report
set failed [llength [lsearch -all -index 1 $verdicts FAIL]]
set verdict [expr {$failed || "FAIL" in [lmap corner $corners {set result($corner)}] ? "FAIL" : "PASS"}]
set sheet [open $output w]
puts $sheet "Whimbrel-MTF clock report"
puts $sheet ""
puts $sheet "Run $run, commit $commit"
puts $sheet "Layout $layout, with the extracted parasitics of each corner"
puts $sheet [format "Result %s: %d of %d targets missed" $verdict $failed [llength $verdicts]]
puts $sheet ""
puts $sheet "Insertion and the port register window are judged at the slow corner, skew at both."
puts $sheet ""
puts $sheet [format "%-8s %-28s %7s %8s %8s %8s %8s" corner group sinks min_ps mean_ps max_ps spread_ps]
foreach row $groups {
  puts $sheet [format "%-8s %-28s %7s %8s %8s %8s %8s" {*}$row]
}
puts $sheet ""
foreach row $verdicts {
  lassign $row corner status text
  puts $sheet [format "%-8s %-4s %s" $corner $status $text]
}
puts $sheet ""
puts $sheet "Every sink (port 1 marks a port register)"
puts $sheet ""
puts $sheet [join {clock kind port slow_ps fast_ps pin} "\t"]
foreach pin $pins {
  puts $sheet [join [concat $sink($pin) $latency(slow,$pin) $latency(fast,$pin) [list $pin]] "\t"]
}
close $sheet

puts "clock_sheet: wrote [llength $pins] sinks to $output, result $verdict"
