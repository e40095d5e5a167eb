# Routing of the metal-only change's nets (METAL_HELD_DEF), with every other net held as fixed shapes: new nets,
# nets routed anew and new branches stay below M6, and nothing is placed.
source $::env(FLOW_DIR)/setup.tcl

read_def $::env(METAL_HELD_DEF)
set_routing_layers -signal M2-M5
global_route -guide_file $build_dir/metal_route.guide
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $report_dir/metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
set_thread_count $::env(FLOW_THREADS)
write_def $build_dir/metal_route.def
