source $::env(FLOW_DIR)/setup.tcl

load_stage place
set_routing_layers -signal M2-M7
global_route -allow_congestion -verbose -congestion_report_file $report_dir/trial_route_congestion.rpt
