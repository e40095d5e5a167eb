# DETAILED ROUTE
# It dominates the run, so it alone takes the larger thread count.
set_routing_layers -signal M2-M7 -clock [join $rules_trunk_layers -]
source $::env(FLOW_ROUTE_HOOK)
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set_thread_count $::env(FLOW_THREADS)

# ROUTED REPAIR
# Extraction took about 10 ps of hold from the global route's estimate at the register port's inputs,
# so slew, setup and hold are repaired again on extracted wires with the margins of global routing.
# The changed cells are legalized, their nets routed again, and the route finished.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_repair.spef
read_spef $build_dir/route_repair.spef
repair_design -slew_margin 10 {*}$::env(FLOW_REPAIR_DESIGN_OPTIONS)
repair_timing -setup -setup_margin 70
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set_thread_count $::env(FLOW_THREADS)

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing to count; it runs to show that.
check_antennas -report_file $report_dir/route_antennas.txt

# FILL
# Plain fillers only, of each threshold so that the implants stay whole; decap cells put in after
# routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
