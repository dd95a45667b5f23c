# Routed layout check

source flow/settings.tcl
set def_file $::env(DEF)
set drc_file $::env(DRC)
set timing_file $::env(TIMING)
set pending_file $::env(PENDING)
set failures 0

# A miss passes only while signoff/pending lists its key, and only while the figure is no worse than
# the row's. The row's text starts with that figure (a slack in ps or a count of markers), and the
# measured figure is rounded to the row's digits before the two are compared.
proc verdict {ok text {key ""} {measured ""} {unit ""} {worse ""}} {
  if {$ok} {
    if {$key ne "" && [dict exists $::pending $key]} {
      puts "route: ok   $text (signoff/pending still lists $key, and the row can go)"
    } else {
      puts "route: ok   $text"
    }
    return
  }
  if {$key eq "" || ![dict exists $::pending $key]} {
    puts "route: FAIL $text"
    incr ::failures
    return
  }
  set row [dict get $::pending $key]
  if {![regexp "^(-?\\d+(?:\\.\\d+)?) $unit\\M" $row -> listed] || ![string is double -strict $measured]} {
    puts "route: FAIL $text (the row $key in signoff/pending does not start with a figure in $unit)"
    incr ::failures
    return
  }
  set point [string first . $listed]
  set digits [expr {$point < 0 ? 0 : [string length $listed] - $point - 1}]
  set rounded [format "%.${digits}f" $measured]
  if {($worse eq "lower" && $rounded < $listed) || ($worse eq "higher" && $rounded > $listed)} {
    puts "route: FAIL $text, worse than the $listed $unit that signoff/pending lists as $key"
    incr ::failures
  } else {
    puts "route: open $text (signoff/pending lists $key at $listed $unit)"
  }
}

# Read the inputs
foreach file [list $def_file $drc_file $timing_file $pending_file] {
  if {![file readable $file]} {
    puts "route: FAIL cannot read $file"
    exit 1
  }
}
set pending [dict create]
foreach line [split [read [open $pending_file]] "\n"] {
  if {[regexp {^(\S+)\s+(.*)$} $line -> key text]} {
    dict set pending $key $text
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "route: reading $def_file"

# Count unrouted signal nets
# A net with a driver and at least one load must carry wires.
set unrouted {}
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
verdict [expr {[llength $unrouted] == 0 && $routed > 0}] "$routed nets routed, [llength $unrouted] unrouted [lrange $unrouted 0 2]"

# Check supply pins
# Every power and ground pin of every instance sits on VDD or VSS.
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $floating] == 0}] "[llength $floating] supply pins off their net [lrange $floating 0 2]"

# Count router violations
# The router's report lists one violation per entry, each starting with its type.
set markers 0
foreach line [split [read [open $drc_file]] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
verdict [expr {$markers == 0}] "$markers router violations in $drc_file" route_drc $markers markers higher

# Read the slack
# The final report gives the worst setup slack at the slow corner and hold at the fast one.
set setup {}
set hold {}
foreach line [split [read [open $timing_file]] "\n"] {
  if {[regexp {^worst slack max (\S+)} $line -> value]} {
    set setup $value
  } elseif {[regexp {^worst slack min (\S+)} $line -> value]} {
    set hold $value
  }
}
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  puts "route: FAIL no worst slack figures in $timing_file (setup '$setup', hold '$hold')"
  exit 1
}
verdict [expr {$setup >= 0}] "worst setup slack $setup ps" setup_slack $setup ps lower
verdict [expr {$hold >= 0}] "worst hold slack $hold ps" hold_slack $hold ps lower

if {$failures} {
  puts "route: $failures failed"
  exit 1
}
puts "route: all passed"
