source $::env(FLOW_DIR)/setup.tcl
source $build_dir/rules.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/scan_enable.tcl

read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_placement_padding -masters $rules_padding_masters -left $rules_padding_sites -right $rules_padding_sites
source $::env(FLOW_DIR)/groute.tcl
save_stage groute

# REPORTS
report_mode_timing groute func
report_clock_latency -corner slow -digits 1 > $report_dir/groute_latency.txt
report_clock_skew -corner slow -digits 1 > $report_dir/groute_skew.txt
report_design_area > $report_dir/groute_area.txt
set file [open $report_dir/groute_checks.txt w]
puts $file [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $file [format "hold_wns_ps %.1f" [worst_slack -min]]
close $file
