# Hand-off views of one corner

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views
file mkdir $view_dir

# Read the routed block at this corner alone
# With both corners loaded the fast model would take the slow corner's clock-to-output and hide hold
# misses at the chip level, so each corner is written in a session of its own.
foreach lib [concat [set ${corner}_libs] $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef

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
# Each layer in use is blocked over the block, so only the pins stay open to the chip's wires.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mtf.lef
  puts "views: wrote $view_dir/mtf.lef"
}
