# LAYERS
# Signals on M2 to M7; M1 holds the cells' pins and rails, and M8 and M9 carry the supply alone. The
# reserved M7 tracks are blocked in the database since the power grid was built. The clock layers
# bind the clock nets that reach no register or memory, that is the trunks from each root through the
# level above the leaf buffers, behind the clock gates too; only the ways into pins leave them.
set_routing_layers -signal M2-M7 -clock [join $rules_trunk_layers -]
set_global_routing_layer_adjustment M2-M7 0.25

# The trunk nets that also drive registers get their layers from the layout tool's own per-net rule.
source $::env(FLOW_ROUTE_HOOK)

set block [ord::get_db_block]

# SCAN ENABLE TREE
lassign [size_scan_enable_tree] resized tree_cells
detailed_placement
puts "groute: $resized of $tree_cells cells of scan_en's tree resized"

# GLOBAL ROUTE
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

# REPAIR
# Slew and load on the routed estimate with 10% of the slew limit in hand, since sign-off's extraction
# reads a little slower, and scan_en's tree too, which its case analysis would else leave out. Then
# setup with 70 ps in hand and hold with the margin of the tree's step. The repaired cells are
# legalized and their nets routed again.
estimate_parasitics -global_routing
repair_design -slew_margin 10 {*}$::env(FLOW_REPAIR_DESIGN_OPTIONS)
repair_timing -setup -setup_margin 70
repair_timing -hold -hold_margin 15
lassign [size_scan_enable_tree] resized tree_cells
puts "groute: $resized of $tree_cells cells of scan_en's tree resized after the repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
