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
# scan_en is held by case analysis in both modes, so the repairs leave the nets behind its first
# buffers alone, while sign-off still holds their slew to the limit (an INVx1 drove 107 um and missed
# it by 62 ps). Every buffer or inverter of its tree whose net spans over 30 um, drives over 16 pins
# or drives two or more cells of size 8 takes the size 8 of its kind and threshold. The tree is taken
# from its leaves up, so that each cell sees the sizes of its loads.
set tree {}
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} continue
        lappend tree $inst
        lappend queue [[$inst findITerm Y] getNet]
    }
}
set resized 0
foreach inst [lreverse $tree] {
    regexp {^(BUF|INV)x[0-9a-z]+_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind vt
    set out [[$inst findITerm Y] getNet]
    set box [$out getTermBBox]
    set strong_loads 0
    foreach load [$out getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|INV)x(8|1[0-9]|24)} [[[$load getInst] getMaster] getName]]} { incr strong_loads }
    }
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > 30 || [llength [$out getITerms]] > 17 || $strong_loads >= 2} {
        $inst swapMaster [[ord::get_db] findMaster ${kind}x8_$vt]
        incr resized
    }
}
detailed_placement
puts "groute: $resized of [llength $tree] cells of scan_en's tree resized"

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
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
