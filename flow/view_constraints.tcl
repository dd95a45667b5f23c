# Hand-off constraints of one mode

source flow/common.tcl

# Read the final layout as the final timing does
# write_sdc then gives the port budgets with the reference pins that this layout's mean clock arrival
# picked, in place of the procedures that find them.
load_stage final propagated
set mode_sdc $build_dir/views/[file tail $sdc_file]
write_sdc $mode_sdc
puts "views: wrote $mode_sdc"
