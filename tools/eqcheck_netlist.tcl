# Netlist for the equivalence check

read_db $::env(EQ_DATABASE)
set block [ord::get_db_block]

# Remove the scan outputs
# The reference has no scan chains, so scan_out goes from both sides. Its nets stay inside the block.
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "eqcheck_netlist: no scan_out port in $::env(EQ_DATABASE)"
}
puts "eqcheck_netlist: $removed scan outputs removed"

# Fold the clock gate copies into their originals
# The clock tree stage splits each clock gate over 32 registers into copies named NAME_splitN
# (flow/cts.tcl). eqcheck pairs no register with such a copy and ends without an answer. A copy
# computes its original's gated clock when both are clock gates and their enable, test enable and
# clock pins compute one function of the registers, macros and ports. Repair buffers, clones and
# restructures the logic before these pins, so they are compared by a proof of their own: the
# combinational cones before the pins of the originals and of the copies are written as two
# netlists (EQ_CONES_GOLDEN, EQ_CONES_CANDIDATE) with one output for each pin of each copy, and
# inputs at the nets of registers, latches, macros and ports; eqcheck then proves them equal
# (tools/equivalence.mk). Here the copy's registers take the original's gated clock, and the copy goes.
# The rest of the netlist is checked as routed.

# The function name of a cell: its master without drive strength and library suffix
proc eq_function {master} {
  if {[regexp {^(.+?)x(p?[0-9]+)(p[0-9]+)?(DC|f)?_ASAP7} $master -> name]} {
    return $name
  }
  return $master
}

proc eq_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "" || [$iterm getNet] eq "NULL"} {
    error "eqcheck_netlist: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# A Verilog name for a net or an instance
proc eq_name {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $plain]} {
    return $plain
  }
  return "\\$plain "
}

# Collect the combinational cells before a net into cells(), and the nets where the cone stops into
# leaves()
proc eq_cone {net cells_var leaves_var} {
  upvar $cells_var cells $leaves_var leaves
  set stack [list $net]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set leaves([$net getName]) 1
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      set leaves([$net getName]) 1
      continue
    }
    if {[info exists cells([$inst getName])]} {
      continue
    }
    set cells([$inst getName]) $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        lappend stack [$iterm getNet]
      }
    }
  }
}

# Write one cone netlist: the cells, inputs at the leaves, one output for each compared pin
proc eq_write_cones {path cells_var leaves_var outputs} {
  upvar $cells_var cells $leaves_var leaves
  set inputs [lsort [array names leaves]]
  set out [open $path w]
  puts $out "// Written by tools/eqcheck_netlist.tcl: cones before the pins of clock gate copies"
  set ports [concat [lmap name $inputs {eq_name $name}] [lmap {port net} $outputs {set port}]]
  puts $out "module cones ([join $ports {, }]);"
  foreach name $inputs {
    puts $out "  input [eq_name $name];"
  }
  foreach {port net} $outputs {
    puts $out "  output $port;"
  }
  set wires {}
  set number 0
  foreach name [lsort [array names cells]] {
    set inst $cells($name)
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend pins ".[[$iterm getMTerm] getName]([eq_name [$net getName]])"
      if {![info exists leaves([$net getName])]} {
        dict set wires [$net getName] 1
      }
    }
    lappend body "  [[$inst getMaster] getName] c$number ([join $pins {, }]);"
    incr number
  }
  foreach name [dict keys $wires] {
    puts $out "  wire [eq_name $name];"
  }
  foreach line $body {
    puts $out $line
  }
  foreach {port net} $outputs {
    puts $out "  assign $port = [eq_name $net];"
  }
  puts $out "endmodule"
  close $out
  return $number
}

set pairs {}
foreach copy [$block getInsts] {
  if {![regexp {^(.*)_split[0-9]+$} [$copy getName] -> original_name]
      || ![string match ICG* [[$copy getMaster] getName]]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "" || $original eq "NULL"} {
    error "eqcheck_netlist: [$copy getName] has no original $original_name"
  }
  if {![string match ICG* [[$original getMaster] getName]]
      || [eq_function [[$original getMaster] getName]] ne [eq_function [[$copy getMaster] getName]]} {
    error "eqcheck_netlist: [$copy getName] is a [[$copy getMaster] getName], [$original getName] a [[$original getMaster] getName]"
  }
  lappend pairs $copy $original
}

# The cones, and one output for each pin of each copy
array set golden_cells {}
array set golden_leaves {}
array set candidate_cells {}
array set candidate_leaves {}
set golden_outputs {}
set candidate_outputs {}
set number 0
foreach {copy original} $pairs {
  foreach pin {ENA SE CLK} {
    set golden_net [eq_pin_net $original $pin]
    set candidate_net [eq_pin_net $copy $pin]
    eq_cone $golden_net golden_cells golden_leaves
    eq_cone $candidate_net candidate_cells candidate_leaves
    lappend golden_outputs "y$number" [$golden_net getName]
    lappend candidate_outputs "y$number" [$candidate_net getName]
    incr number
  }
}
# Both netlists take the same inputs
foreach name [array names golden_leaves] {
  set candidate_leaves($name) 1
}
foreach name [array names candidate_leaves] {
  set golden_leaves($name) 1
}
foreach name [array names golden_leaves] {
  unset -nocomplain golden_cells($name) candidate_cells($name)
}
set golden_count [eq_write_cones $::env(EQ_CONES_GOLDEN) golden_cells golden_leaves $golden_outputs]
set candidate_count [eq_write_cones $::env(EQ_CONES_CANDIDATE) candidate_cells candidate_leaves $candidate_outputs]
puts "eqcheck_netlist: cones of [expr {[llength $pairs] / 2}] clock gate copies written, $number pins,\
  [array size golden_leaves] inputs, $golden_count cells before the originals and $candidate_count before the copies"

set folded 0
foreach {copy original} $pairs {
  set copy_clock [eq_pin_net $copy GCLK]
  set original_clock [eq_pin_net $original GCLK]
  foreach iterm [$copy_clock getITerms] {
    if {[$iterm getInst] ne $copy} {
      $iterm disconnect
      $iterm connect $original_clock
    }
  }
  odb::dbInst_destroy $copy
  if {[llength [$copy_clock getITerms]] == 0 && [llength [$copy_clock getBTerms]] == 0} {
    odb::dbNet_destroy $copy_clock
  }
  incr folded
}
puts "eqcheck_netlist: $folded clock gate copies folded into their originals"

write_verilog $::env(EQ_NETLIST)
