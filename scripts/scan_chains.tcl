# Scan chain trace

set netlist [lindex $argv 0]
set output [lindex $argv 1]
set chain_count [lindex $argv 2]

# Cells that a chain passes: input pin, output pin, inversion
# Scan flops hold SI and give QN, so each one inverts. Repair may put buffers and inverters on a
# link, and a lockup latch passes its data in the same cycle.
set pass_cells {
  SDFH* {SI QN 1}
  BUF*  {A Y 0}
  HB*   {A Y 0}
  INV*  {A Y 1}
  CKINV* {A Y 1}
  DLL*  {D Q 0}
}

proc pass_rule {master} {
  foreach {pattern rule} $::pass_cells {
    if {[string match $pattern $master]} {
      return $rule
    }
  }
  return {}
}

proc clean {net} {
  string trim $net
}

# Read the netlist
set channel [open $netlist r]
set text [read $channel]
close $channel
puts "scan_chains: read $netlist ([string length $text] bytes)"

array set loads {}
array set output_net {}
array set master_of {}
array set tied_low {}
set gate_enables {}
set scan_flops 0
set plain_flops {}
foreach statement [split $text \;] {
  set statement [string trim $statement]
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    lappend loads([clean $source]) [list assign $target]
    continue
  }
  if {![regexp {^([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$} $statement -> master inst body]} {
    continue
  }
  if {[string match DFF* $master]} {
    lappend plain_flops $inst
  }
  if {[string match TIELO* $master] && [regexp {\.L\s*\(\s*(\S+)\s*\)} $body -> net]} {
    set tied_low($net) 1
  }
  if {[string match ICG* $master] && [regexp {\.SE\s*\(\s*(\S+)\s*\)} $body -> net]} {
    lappend gate_enables [list $inst $net]
  }
  set rule [pass_rule $master]
  if {$rule eq ""} {
    continue
  }
  lassign $rule in_pin out_pin
  set master_of($inst) $master
  if {[string match SDFH* $master]} {
    incr scan_flops
  }
  foreach {-> pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)} $body] {
    if {$pin eq $in_pin} {
      lappend loads([clean $net]) [list $inst $pin]
    } elseif {$pin eq $out_pin} {
      set output_net($inst) [clean $net]
    }
  }
}
puts "scan_chains: $scan_flops scan flops, [llength $plain_flops] flops without scan"

# Follow a net to the next scan flop or scan output
# Every branch through buffers, inverters and latches is searched. Exactly one end must be found, or
# the link is cut or forks.
proc link_ends {net inverted depth} {
  if {$depth > 32} {
    return {}
  }
  set ends {}
  if {[regexp {^scan_out\[(\d+)\]$} $net -> index]} {
    return [list [list port $index $inverted]]
  }
  if {![info exists ::loads($net)]} {
    return {}
  }
  foreach load $::loads($net) {
    lassign $load inst pin
    if {$inst eq "assign"} {
      if {[regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
        lappend ends [list port $index $inverted]
      } else {
        lappend ends {*}[link_ends $pin $inverted [expr {$depth + 1}]]
      }
      continue
    }
    set master $::master_of($inst)
    lassign [pass_rule $master] in_pin out_pin invert
    if {[string match SDFH* $master]} {
      lappend ends [list flop $inst $inverted]
    } elseif {[info exists ::output_net($inst)]} {
      lappend ends {*}[link_ends $::output_net($inst) [expr {$inverted ^ $invert}] [expr {$depth + 1}]]
    }
  }
  return $ends
}

# Trace each chain from its scan input
set failures 0
set chains {}
array set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set length 0
  set parity 0
  set first ""
  set last ""
  set status open
  while {$status eq "open"} {
    set ends [link_ends $net 0 0]
    if {[llength $ends] != 1} {
      set where [expr {$last eq "" ? "scan_in\[$chain\]" : $last}]
      if {[llength $ends] == 0} {
        puts "scan_chains: FAIL chain $chain is cut after $length flops, at $where"
      } else {
        puts "scan_chains: FAIL chain $chain forks after $length flops, at $where, to [llength $ends] ends"
      }
      set status failed
      break
    }
    lassign [lindex $ends 0] kind name inverted
    set parity [expr {$parity ^ $inverted}]
    if {$kind eq "port"} {
      if {$name != $chain} {
        puts "scan_chains: FAIL chain $chain ends at scan_out\[$name\]"
        set status failed
      } else {
        set status done
      }
      break
    }
    if {[info exists on_chain($name)]} {
      puts "scan_chains: FAIL chain $chain meets $name a second time"
      set status failed
      break
    }
    set on_chain($name) $chain
    if {$first eq ""} {
      set first $name
    }
    set last $name
    incr length
    set parity [expr {$parity ^ 1}]
    set net $output_net($name)
  }
  if {$status ne "done"} {
    incr failures
    continue
  }
  if {$length == 0} {
    puts "scan_chains: FAIL chain $chain holds no flop"
    incr failures
    continue
  }
  lappend chains [list $chain $length $parity $first $last]
  puts "scan_chains: chain $chain has $length flops, [expr {$parity ? "inverting" : "not inverting"}]"
}

# Every flop must be on a chain
set off_chain [expr {$scan_flops - [array size on_chain]}]
if {$off_chain > 0} {
  puts "scan_chains: FAIL $off_chain scan flops are on no chain"
  incr failures
}
if {[llength $plain_flops]} {
  puts "scan_chains: FAIL [llength $plain_flops] flops have no scan, such as [lindex $plain_flops 0]"
  incr failures
}

# Every clock gate must open in shift
# A gate whose test enable is tied low stops the clock of its flops while scan_en is high.
set closed {}
foreach entry $gate_enables {
  lassign $entry inst net
  if {[info exists tied_low($net)] || $net in {1'b0 1'h0}} {
    lappend closed $inst
  }
}
if {[llength $closed]} {
  puts "scan_chains: FAIL [llength $closed] of [llength $gate_enables] clock gates have their test enable tied low, such as [lindex $closed 0]"
  incr failures
} else {
  puts "scan_chains: [llength $gate_enables] clock gates, none with its test enable tied low"
}

# Write the chains for the testbench
set out [open $output w]
foreach entry $chains {
  puts $out [join [lrange $entry 0 2]]
}
close $out
set lengths [lmap entry $chains {lindex $entry 1}]
if {[llength $lengths]} {
  puts "scan_chains: [llength $chains] chains traced, [array size on_chain] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
if {$failures || [llength $chains] != $chain_count} {
  puts "scan_chains: FAIL $failures faults"
  exit 1
}
