# Scan flop swap

source flow/common.tcl
load_stage 4_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every flop for its scan twin
# SDFHx* has two pins more than DFFHQNx*, which swapMaster refuses, so each flop is made anew under its
# own name with CLK, D and QN on the same nets. SE joins scan_en now and SI stays open until the chains
# are stitched by location.
array set twin $scan_flop_map
set swapped 0
set other {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists twin($master)]} {
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin($master)] scan_swap_$swapped]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
    lappend other "[$inst getName] ($master)"
  }
}
if {[llength $other]} {
  error "scan_swap: [llength $other] flops have no scan twin, such as [lindex $other 0]"
}
puts "scan_swap: $swapped flops swapped"

# Open the inferred clock gates in shift
# Synthesis ties the test enable of the gates that it infers low, which would stop their clocks in
# shift. Each such SE joins scan_en, and a tie cell left without loads goes.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver NULL
  if {$net ne "NULL"} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
  }
  if {$net ne "NULL" && ($driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]])} {
    error "scan_swap: clock gate [$inst getName] has logic on SE"
  }
  $test_pin disconnect
  $test_pin connect $scan_enable
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  incr opened
}
puts "scan_swap: $opened clock gates opened by scan_en"
global_connect

save_stage 5_scan_swap
