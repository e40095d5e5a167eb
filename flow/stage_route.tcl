source $::env(FLOW_DIR)/setup.tcl
source $build_dir/rules.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/scan_enable.tcl

read_db $build_dir/groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_placement_padding -masters $rules_padding_masters -left $rules_padding_sites -right $rules_padding_sites
source $::env(FLOW_DIR)/route.tcl
check_placement -verbose -report_file_name $report_dir/final_placement.txt
save_stage final

# REPORTS
# Written after the database, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_mode_timing final func
report_clock_latency -corner slow -digits 1 > $report_dir/final_latency.txt
report_clock_skew -corner slow -digits 1 > $report_dir/final_skew.txt
report_design_area > $report_dir/final_area.txt
report_cell_usage > $report_dir/final_cells.txt
