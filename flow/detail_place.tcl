# Detailed placement

source flow/common.tcl
load_stage 8_repair

# Legalize and improve
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $build_dir/reports
report_worst_slack -max
report_tns
report_worst_slack -max > $build_dir/reports/9_detail_place.timing
report_tns >> $build_dir/reports/9_detail_place.timing
report_checks -path_delay max -group_path_count 3 >> $build_dir/reports/9_detail_place.timing
report_design_area >> $build_dir/reports/9_detail_place.timing

save_stage 9_detail_place
