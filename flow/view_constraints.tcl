# Hand-off constraints of one mode

source flow/common.tcl

# Name the mode as sign-off does
# Sign-off reads each mode's SDC with SIGNOFF_MODE set to the mode's name, and the func SDC then holds
# test_mode and scan_en at 0, as the chip ties them. The flow's own timing leaves them free, because
# its repair must see the shift paths, so the hand-off SDC is written under sign-off's setting.
set ::env(SIGNOFF_MODE) [lindex [split [file rootname [file tail $sdc_file]] _] end]

# Read the final layout as the final timing does
# write_sdc then gives the port budgets with the reference pins that this layout's mean clock arrival
# picked, in place of the procedures that find them.
load_stage final propagated
set mode_sdc $build_dir/views/[file tail $sdc_file]
write_sdc $mode_sdc
puts "views: wrote $mode_sdc"
