# Scan stitching

source flow/common.tcl
load_stage 6_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Follow a net back to the port that clocks it
# Clock gates are passed through their CLK pin and buffers or inverters through their input.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# A buffer or inverter has one signal input and one output
proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

# Find the cell that drives a net, through buffers and inverters
proc source_cell {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[repeater $inst]} {
          set net [[$inst findITerm A] getNet]
          break
        }
        return [list cell $inst]
      }
    }
  }
  return {}
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[string map {/ _} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# Collect the scan flops by domain
set flops {}
array set domain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      error "scan_stitch: no clock port reaches [$inst getName]"
    }
    set domain($inst) $clock
    lappend flops $inst
  }
}

# Mark synchronizer first stages
# A flop whose data comes from another domain or from an asynchronous reset port must not end a chain,
# or its metastable output would leave the block on scan_out.
array set first_stage {}
set asynchronous_ports {rst_n mgmt_rst_n}
foreach inst $flops {
  lassign [source_cell [[$inst findITerm D] getNet]] kind source
  if {($kind eq "port" && $source in $asynchronous_ports) ||
      ($kind eq "cell" && [info exists domain($source)] && $domain($source) ne $domain($inst))} {
    set first_stage($inst) 1
  }
}

# Order the flops along a serpentine
# Rows of bins run west to east and back, from south to north, so that each chain covers one compact
# strip. The smaller domain comes first, which leaves one domain change in the whole order.
set core [$block getCoreArea]
set strips [expr {2 * $scan_chains}]
set strip_height [expr {double([$core dy]) / $strips}]
set keyed {}
foreach inst $flops {
  lassign [centre $inst] x y
  set strip [expr {min($strips - 1, int(($y - [$core yMin]) / $strip_height))}]
  set along [expr {$strip % 2 ? -$x : $x}]
  lappend keyed [list $domain($inst) $strip $along $inst]
}
array set domain_size {}
foreach inst $flops {
  incr domain_size($domain($inst))
}
set domain_order [lsort -command {apply {{a b} {expr {$::domain_size($a) - $::domain_size($b)}}}} [array names domain_size]]
set ordered {}
foreach clock $domain_order {
  foreach entry [lsort -integer -index 2 [lsort -integer -index 1 [lsearch -all -inline -index 0 $keyed $clock]]] {
    lappend ordered [lindex $entry 3]
  }
}

# Cut into balanced chains
set count [llength $ordered]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  set last [expr {$length - 1}]
  for {set index $last} {$index > 0 && [info exists first_stage([lindex $members $index])]} {incr index -1} {}
  if {$index != $last} {
    set members [lreplace $members $index $index]
    lappend members [lindex $ordered [expr {$start + $index}]]
  }
  lappend chains $members
  incr start $length
}

# Stitch each chain
# A DLLx1 lockup latch, open while the launching clock is low, sits wherever a chain changes domain.
set lockup_master [$db findMaster $lockup_cell]
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no scan_in or scan_out port for chain $chain"
  }
  set previous {}
  foreach inst $members {
    if {$previous eq ""} {
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $net
      }
    } else {
      set net [net_of $previous QN]
      if {$domain($previous) ne $domain($inst)} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
        [$latch findITerm Q] connect $net
        lassign [$inst getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # Drive scan_out from the last flop
  # The RTL ties scan_out low, through a tie cell or a buffer from a shared tie, so those cells and
  # their nets go first. A net left with the port's name would clash with the port in a netlist.
  set old [$scan_out getNet]
  $scan_out disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set next NULL
    if {$driver ne "NULL" && [regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    } elseif {$driver ne "NULL"} {
      break
    }
    odb::dbNet_destroy $old
    set old $next
  }
  $scan_out connect [net_of $previous QN]
}
global_connect

# Report the chains
set lengths [lmap members $chains {llength $members}]
puts "scan_stitch: $count flops in $scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $lockups lockup latches"
foreach clock $domain_order {
  puts "scan_stitch: domain $clock has $domain_size($clock) flops"
}
puts "scan_stitch: [array size first_stage] synchronizer first stages, none at a chain end"

save_stage 7_scan_stitch
