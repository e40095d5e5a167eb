source $::env(FLOW_DIR)/setup.tcl
source $build_dir/rules.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

load_stage place
set_placement_padding -masters $rules_padding_masters -left $rules_padding_sites -right $rules_padding_sites
source $::env(FLOW_DIR)/cts.tcl
save_stage cts_func

# REPORTS
estimate_parasitics -placement
report_mode_timing cts func
report_clock_latency -corner slow -digits 1 > $report_dir/cts_latency_repaired.txt
report_clock_skew -corner slow -digits 1 > $report_dir/cts_skew_repaired.txt
puts "cts: [llength [clock_network_nets]] clock nets, [llength [clock_trunk_nets]] of them trunk nets"
