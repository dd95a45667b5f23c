# Known risks of the routed block

source flow/settings.tcl
set def_file $::env(DEF)
set spef_file $::env(SPEF)
set corner $::env(CORNER)
set sdc_file constraints/mtf_func.sdc
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set_thread_count $threads

proc stop {text} {
  puts "risks: FAIL $text"
  exit 1
}

proc figure {label value text} {
  puts [format "risks: %-34s %12s  %s" $label $value $text]
}

# Read the layout
foreach file [list $def_file $spef_file $sdc_file] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {$corner ni {slow fast}} {
  stop "unknown corner $corner"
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
read_spef $spef_file
puts "risks: reading $def_file with $spef_file at the $corner corner"

# Hold the test pins at 0, as the chip does in functional use
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Sort the registers
# Macros are timed as registers, so they are split off by their master, which is a block.
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set macros {}
set flops {}
foreach cell [all_registers -edge_triggered] {
  if {[get_property $cell ref_name] in $macro_masters} {
    lappend macros $cell
  } else {
    lappend flops $cell
  }
}
if {![llength $macros] || ![llength $flops]} {
  stop "found [llength $macros] macros and [llength $flops] flops"
}
puts "risks: [llength $macros] macros and [llength $flops] flops"

# Data inputs of flops, and macros whole
# Scan inputs are left out, because a shift path between neighbours in a chain is no hop.
proc data_inputs {cells} {
  set targets {}
  foreach cell $cells {
    if {[get_property $cell ref_name] in $::macro_masters} {
      lappend targets $cell
    } else {
      set pin [get_pins -quiet -of_objects $cell -filter "name == D"]
      if {$pin eq ""} {
        stop "no D pin on [get_full_name $cell]"
      }
      lappend targets $pin
    }
  }
  return $targets
}

proc macros_named {pattern} {
  lmap cell $::macros {expr {[regexp $pattern [get_full_name $cell]] ? $cell : [continue]}}
}

# Worst path between two sets, or a failure when there is none
proc worst_path {delay from to what} {
  set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1]
  if {![llength $paths]} {
    stop "no $delay path $what"
  }
  return [lindex $paths 0]
}

proc instance_of {pin} {
  get_cells -of_objects $pin
}

# Manhattan distance in um between the cells at both ends of a path
proc path_span {path} {
  set ends {}
  foreach side {startpoint endpoint} {
    set name [get_full_name [instance_of [get_property $path $side]]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      stop "no instance $name in the layout"
    }
    set box [$inst getBBox]
    lappend ends [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  lassign $ends x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDefUnits]
  expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}
}

proc describe {path} {
  format "%s -> %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc slack_ps {path} {
  format "%.1f ps" [get_property $path slack]
}

if {$corner eq "slow"} {

  # Client read, compare and way select
  # Cycle 1 runs from the client macros through the key compares into flops, and cycle 2 from
  # those flops through the way select into the peer and AP macros.
  set client [macros_named {^g_lane\[\d+\]\.u_lane\.g_client\[\d+\]\.}]
  set lookup [macros_named {^g_lane\[\d+\]\.u_lane\.g_(peer|ap)\[\d+\]\.}]
  if {[llength $client] == 0 || [llength $lookup] == 0} {
    stop "found [llength $client] client macros and [llength $lookup] peer and AP macros"
  }
  puts "risks: [llength $client] client macros, [llength $lookup] peer and AP macros"

  set paths [find_timing_paths -path_delay max -from $client -to [data_inputs $flops] -group_path_count 100000 \
    -endpoint_path_count 1]
  if {![llength $paths]} {
    stop "no path from the client macros to a flop"
  }
  set compare_flops {}
  set missed 0
  foreach path $paths {
    lappend compare_flops [instance_of [get_property $path endpoint]]
    if {[get_property $path slack] < 0} {
      incr missed
    }
  }
  set compare_flops [lsort -unique $compare_flops]
  set path [lindex $paths 0]
  figure "client read and compare, SS" [slack_ps $path] "[llength $paths] endpoints, $missed below 0; [describe $path]"

  set path [worst_path max $compare_flops $lookup "from the compare flops to the peer and AP macros"]
  figure "way select to peer and AP, SS" [slack_ps $path] [describe $path]

  # Payload hops
  # The payload path registers are found by name: ingress data, the realigners' capture, queue and
  # output stages, the host register and both egress ports. The payload and recirculation buffers
  # are the hops' macros. The ingress registers take their data from the pins, so they only start
  # hops.
  set hop_sources {^u_(acc|mesh)_parser\.u_ingress\.in_data\[}
  set hop_patterns {
    {^u_(acc|mesh)_parser\.u_ingress\.in_data\[}
    {^u_buffers\.g_(a2m|m2a|recirc)\[\d+\]\.}
    {^u_payload_(a2m|m2a)\.u_realign\.captured_data\[}
    {^u_payload_(a2m|m2a)\.u_realign\.fifo\[\d+\]\[}
    {^u_payload_(a2m|m2a)\.u_realign\.previous\[}
    {^u_payload_(a2m|m2a)\.u_realign\.queue_data\[\d+\]\[}
    {^u_egress\.host_data\[}
    {^u_egress\.u_(access|mesh)_port\.(skid_data|tdata)\[}
  }
  # Group them by register or buffer, without bit and entry indices
  array set hop_group {}
  array set matched {}
  set hop_cells {}
  foreach cell [concat $flops $macros] {
    set name [get_full_name $cell]
    foreach pattern $hop_patterns {
      if {[regexp $pattern $name]} {
        regsub {\.u_rf\.u_macro$} $name {} group
        regsub {\[\d+\](\$.*)?$} $group {} group
        regsub {\[\d+\]$} $group {} group
        lappend hop_group($group) $cell
        lappend hop_cells $cell
        set matched($pattern) 1
        break
      }
    }
  }
  foreach pattern $hop_patterns {
    if {![info exists matched($pattern)]} {
      stop "no payload register or buffer matches $pattern"
    }
  }
  puts "risks: [llength $hop_cells] payload registers and buffers in [array size hop_group] groups"

  set worst {}
  foreach group [lsort [array names hop_group]] {
    if {[regexp $hop_sources [get_full_name [lindex $hop_group($group) 0]]]} {
      continue
    }
    set paths [find_timing_paths -path_delay max -from $hop_cells -to [data_inputs $hop_group($group)] -group_path_count 1]
    if {![llength $paths]} {
      stop "no path from the payload path into $group"
    }
    set path [lindex $paths 0]
    puts [format "risks:   hop into %-44s %9s over %6.1f um  from %s" $group [slack_ps $path] [path_span $path] \
      [get_full_name [get_property $path startpoint]]]
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  figure "payload hops, SS" [slack_ps $worst] [format "over %.1f um; %s" [path_span $worst] [describe $worst]]

  # Lookup latency and buffer depth
  # Neither is a layout figure, so both are read from their sources and the two sources must agree.
  set number_words {one 1 two 2 three 3 four 4 five 5 six 6 seven 7 eight 8 nine 9 ten 10}
  set merge [read [open rtl/mtf_result_merge.sv]]
  set top [read [open rtl/mtf.sv]]
  set package [read [open rtl/mtf_pkg.sv]]
  set specification [read [open doc/specification.rst]]
  if {![regexp {parameter int RESULT_LATENCY = (\d+)} $merge -> lane_latency]} {
    stop "no RESULT_LATENCY in rtl/mtf_result_merge.sv"
  }
  if {![regexp {result_valid\[lane\] == \$past\(lane_head_valid\[lane\], RESULT_LATENCY\)} $merge]} {
    stop "no lane latency assertion in rtl/mtf_result_merge.sv"
  }
  if {[string match *RESULT_LATENCY* $top]} {
    stop "rtl/mtf.sv sets RESULT_LATENCY, which this script does not follow"
  }
  # The lane's first register holds the grant, and the queue entry loads one edge after the result.
  set rtl_latency [expr {$lane_latency + 1}]
  if {![regexp {Grant to merged result is (\w+) cycles} $specification -> word] ||
      ![dict exists $number_words $word]} {
    stop "no grant-to-result latency in doc/specification.rst"
  }
  set spec_latency [dict get $number_words $word]
  if {$rtl_latency != $spec_latency} {
    stop "grant to result is $rtl_latency cycles in the RTL and $spec_latency in the specification"
  }
  figure "grant to merged result" "$rtl_latency cycles" \
    "RTL assertion in mtf_result_merge (lane result $lane_latency cycles after its first register) and the specification, Lane pipeline; limit 6"

  if {![regexp {localparam int BUFFER_ADDR_BITS = (\d+);} $package -> address_bits]} {
    stop "no BUFFER_ADDR_BITS in rtl/mtf_pkg.sv"
  }
  set rtl_depth [expr {1 << $address_bits}]
  foreach side {access mesh} {
    if {![regexp "payload buffer, $side\\s+\\S+\\s+(\\d+)\\s+(\\d+) beats of 256 bits" $specification -> macros_per_buffer depth]} {
      stop "no depth of the $side payload buffer in doc/specification.rst"
    }
    if {$depth != $rtl_depth} {
      stop "the $side payload buffer holds $depth beats in the specification and $rtl_depth in the RTL"
    }
  }
  figure "payload buffer depth" "$rtl_depth beats" \
    "each direction, 256 bits a beat; BUFFER_ADDR_BITS in mtf_pkg and the specification, Memories"

} else {

  # Hold on the macro paths
  set path [worst_path min $macros $flops "from a macro to a flop"]
  figure "hold, macro to flop, FF" [slack_ps $path] [describe $path]
  set path [worst_path min $flops $macros "from a flop to a macro"]
  figure "hold, flop to macro, FF" [slack_ps $path] [describe $path]

  # Hold buffers on the macro paths
  # A buffer counts when it lies in the logic between a macro pin and the registers on the other
  # side, whatever path it was inserted for. Hold buffers are recognised as in the cell share check.
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  array set stop_at {}
  foreach cell [concat [all_registers] [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
    set stop_at([get_full_name $cell]) 1
  }

  proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
  }

  proc is_hold_buffer {inst} {
    expr {[[$inst getMaster] getName] in $::hold_cells || [string match hold* [$inst getName]]}
  }

  # Walk the logic from the given nets to the registers, forward or backward, and list the cells
  proc cone {nets direction} {
    array set seen {}
    array set cells {}
    set front $nets
    while {[llength $front]} {
      set next {}
      foreach net $front {
        if {[info exists seen([$net getName])] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        set seen([$net getName]) 1
        foreach iterm [$net getITerms] {
          if {($direction eq "forward") == [$iterm isOutputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[info exists ::stop_at([plain_name $inst])] || [[$inst getMaster] isBlock]} {
            continue
          }
          set cells([$inst getName]) $inst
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
    lmap name [array names cells] {set cells($name)}
  }

  proc hold_buffers {cells} {
    set count 0
    set area 0.0
    foreach inst $cells {
      if {[is_hold_buffer $inst]} {
        set master [$inst getMaster]
        incr count
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
      }
    }
    list $count $area
  }

  set read_nets {}
  set write_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm isClocked]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend read_nets $net
      } else {
        lappend write_nets $net
      }
    }
  }
  if {![llength $read_nets] || ![llength $write_nets]} {
    stop "found [llength $read_nets] macro output nets and [llength $write_nets] macro input nets"
  }
  set read_cone [cone $read_nets forward]
  set write_cone [cone $write_nets backward]
  lassign [hold_buffers $read_cone] read_count read_area
  lassign [hold_buffers $write_cone] write_count write_area
  set all_cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      lappend all_cells $inst
    }
  }
  lassign [hold_buffers $all_cells] total_count total_area
  set cell_area 0.0
  foreach inst $all_cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  if {$total_count == 0} {
    stop "no hold buffers in $def_file"
  }
  foreach {label count area cells} [list "macro to flop" $read_count $read_area [llength $read_cone] \
                                         "flop to macro" $write_count $write_area [llength $write_cone]] {
    figure "hold buffers, $label" $count [format "%.1f um2, %.2f%% of cell area, %.1f%% of all hold buffer area; %d cells in the logic" \
      $area [expr {100.0 * $area / $cell_area}] [expr {100.0 * $area / $total_area}] $cells]
  }
  figure "hold buffers, whole block" $total_count [format "%.1f um2, %.2f%% of cell area" $total_area [expr {100.0 * $total_area / $cell_area}]]
}

puts "risks: done at the $corner corner"
