# Hand-off views of one corner

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Name the typical libraries
# The flow times only the slow and fast corners. The typical model takes the platform's TT libraries
# of the same groups and dates, and the macros' views, which are typical already.
set typical_libs {}
foreach vt {LVT SLVT} {
  lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
  foreach group {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120} {
    lappend typical_libs $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
if {$corner ni {slow typical fast}} {
  error "views: unknown corner $corner"
}

# Read the routed block at this corner alone
# With both corners loaded the fast model would take the slow corner's clock-to-output and hide hold
# misses at the chip level, so each corner is written in a session of its own. ASAP7 has one set of
# extraction rules, so the typical model reads the slow corner's parasitics.
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set spef_corner [expr {$corner eq "typical" ? "slow" : $corner}]
read_spef $build_dir/final_$spef_corner.spef

# Hold the test pins as sign-off does
# The chip ties test_mode and scan_en to 0 in function, so the models take sign-off's func mode, in
# which the SDC holds them at 0. The flow's own timing leaves them free, because its repair must see
# the shift paths.
set ::env(SIGNOFF_MODE) func

# Read the constraints without driving cells
# The model would count the clock port's driving cell into every arc, which makes hold at the chip
# level look better than it is. The chip's own tree and port logic drive the pins instead.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $sdc_file
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell

write_timing_model -library_name mtf_$corner -cell_name mtf $view_dir/mtf_$corner.lib
puts "views: wrote $view_dir/mtf_$corner.lib"

# Write the abstract once
# Each layer in use is blocked over the whole block, so only the pins stay open to the chip's wires.
# M8 and M9 are the chip grid's layers, over which the chip routes. Blocked whole, they would also
# cover the M9 supply pins, so M9 keeps only its pins and M8 is blocked only under its supply straps.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
  }
  if {![llength $straps]} {
    error "views: no supply straps on M8"
  }

  # Replace the M8 and M9 obstructions
  write_abstract_lef -bloat_occupied_layers $view_dir/mtf.lef.whole
  set source [open $view_dir/mtf.lef.whole]
  set lines [split [read $source] "\n"]
  close $source
  set kept {}
  set layer ""
  set in_obs 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
      lappend kept "    LAYER M8 ;" {*}$straps
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in {M8 M9}} {
      continue
    } elseif {$in_obs && $layer in {M8 M9}} {
      continue
    }
    lappend kept $line
  }
  set target [open $view_dir/mtf.lef w]
  puts -nonewline $target [join $kept "\n"]
  close $target
  file delete $view_dir/mtf.lef.whole
  puts "views: wrote $view_dir/mtf.lef, M8 blocked under [llength $straps] supply straps"
}
