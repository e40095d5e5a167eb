# ECO stage: the routed database (ECO_FROM), the constraints (ECO_SDC) and the route's extraction in,
# the repaired database (ECO_NAME) and its figures out. The sign-off reads the final database; this
# stage is run when the sign-off or the reports leave violations on it.
source $::env(FLOW_DIR)/setup.tcl
source $build_dir/rules.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

read_db $build_dir/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform_dir/setRC.tcl
read_spef $build_dir/$::env(ECO_FROM).spef
set_routing_layers -signal M2-M7 -clock [join $rules_trunk_layers -]
source $::env(FLOW_ROUTE_HOOK)
set_placement_padding -masters $rules_padding_masters -left $rules_padding_sites -right $rules_padding_sites
source $::env(FLOW_DIR)/eco.tcl

save_stage $::env(ECO_NAME)
eco_extract $build_dir/$::env(ECO_NAME).spef
lassign [eco_slacks] setup_after hold_after
puts $eco_report [format "setup_after_ps %.1f" $setup_after]
puts $eco_report [format "hold_after_ps %.1f" $hold_after]
puts $eco_report [format "cells_added %d" [expr {[eco_logic_cells] - $cells_before}]]
close $eco_report
puts "eco: setup [format %.1f $setup_before] -> [format %.1f $setup_after] ps, hold [format %.1f $hold_before] -> [format %.1f $hold_after] ps"
