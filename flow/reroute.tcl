# Mending router markers after an ECO

# mend_markers REPORT: the router mends what it can in place; where markers remain, every signal net that one
# names loses its wires, and the incremental global route and the detailed route lay them anew beside
# the others. The detailed route's report of what is left goes to REPORT. Returns the markers left.
proc mend_markers {report} {
  set block [ord::get_db_block]
  set markers [mend_router_markers]
  puts "mend: $markers router markers left after mending"
  detailed_route -check_only -output_drc $report
  if {$markers == 0} {
    return 0
  }
  array set marked {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {word name} [regexp -all -inline {net:(\S+)} $line] {
        set marked($name) 1
      }
    }
  }
  close $file
  global_route -start_incremental
  set unrouted 0
  foreach name [array names marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "mend: the marker's net $name is not in the design"
    }
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  puts "mend: $unrouted nets at the markers unrouted"
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
  set left 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr left
    }
  }
  close $file
  puts "mend: $left router markers left after routing the nets again"
  return $left
}
