# Release 1.1 ECO on the release 1.0 routed database (ECO_BASE/final.odb): the ECO logic (ECO_DELTA) is added as
# a netlist edit, placed around the locked 1.0 cells, stitched into a scan chain and routed incrementally.
source $::env(FLOW_DIR)/setup.tcl
source $::env(ECO_BASE)/rules.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/eco_floor.tcl
source $::env(ECO_DELTA)

read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set figures [open $report_dir/eco_floor_figures.txt w]

# START STATE
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_cells [llength [$block getInsts]]
set start_trunks [lsort [lmap net [clock_trunk_nets] { $net getName }]]
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# ROUTING SETTINGS
# As in the 1.0 route: every trunk net, the changed one too, is held to the trunk layers.
set_routing_layers -signal M2-M7 -clock [join $rules_trunk_layers -]
source $::env(FLOW_ROUTE_HOOK)
remove_fillers
global_route -start_incremental

# NETLIST EDIT
set map [eco_port_map]
set added [eco_apply $delta_cells $delta_ports $map]
set added_names [lmap inst $added { $inst getName }]

# PLACEMENT
# Every 1.0 cell is locked while the legalizer places the new cells beside them, with the padding rule on.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_floor_* [$inst getName]]
        && ![string match *cfar_floor* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
eco_seed $added [list [[dict get $map clk] getName] [[dict get $map rst] getName] [[dict get $map scan_en] getName]]
set_placement_padding -masters $rules_padding_masters -left $rules_padding_sites -right $rules_padding_sites
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_floor_placement.txt

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    set first [lindex $moved 0]
    set inst [$block findInst $first]
    error "eco: [llength $moved] 1.0 cells moved or changed, such as $first, from [dict get $start $first] to [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

# SCAN
set flops [lmap inst $added { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else { continue } }]
set follower [eco_stitch $flops]
set grown_chain [eco_chain_report $follower [llength $flops]]
set chain_report [open $report_dir/eco_floor_chain.txt w]
puts $chain_report "chain $grown_chain: [llength $flops] new flops ahead of [$follower getName]"
close $chain_report

# NETS WHOSE PINS CHANGED
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match eco_floor_* $name]} continue
    if {![dict exists $start_pins $name]} continue
    if {[lsort [lmap iterm [$net getITerms] { $iterm getName }]] ne [dict get $start_pins $name]} {
        lappend changed $net
    }
}
set lost {}
foreach net $changed {
    set pins [lmap iterm [$net getITerms] { $iterm getName }]
    foreach pin [dict get $start_pins [$net getName]] {
        if {$pin ni $pins} {
            lappend lost $net
            break
        }
    }
}
set trunks [lsort [lmap net [clock_trunk_nets] { $net getName }]]
set changed_trunks [lmap net $changed { if {[$net getName] in $start_trunks} { $net getName } else { continue } }]
puts "eco: [llength $changed] 1.0 nets changed pins, [llength $lost] of them lost pins, trunk nets among them: $changed_trunks"
if {$trunks ne $start_trunks} {
    error "eco: the set of trunk nets changed"
}
set rewired [open $report_dir/eco_floor_rewired.txt w]
foreach net $changed {
    if {![$net isSpecial] && [$net getName] ni $start_trunks} {
        puts $rewired [$net getName]
    }
}
close $rewired
save_stage eco_floor_place

# ROUTING
# Only the 1.0 nets that lost a pin lose their wires, since a wire left on a pin that another net took would
# short the two. The nets that only gained a pin keep their wires, and the router goes on from them: the changed
# trunk net gets one branch to the new gate and keeps its trunk, held to the trunk layers. The new nets and those
# that lost their wires are kept below M6, so that no new wire of theirs takes a track of the frozen M6 and M7
# wiring.
proc eco_route {destroyed drc_report} {
    foreach net $destroyed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set_thread_count $::env(FLOW_ROUTE_THREADS)
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
        -first_nets $::upper_held
    set_thread_count $::env(FLOW_THREADS)
    set drc [open $drc_report]
    set violations [regexp -all {violation type} [read $drc]]
    close $drc
    return $violations
}

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

set low_nets [lmap net $lost { if {[$net isSpecial]} { continue } else { $net getName } }]
foreach net [$block getNets] {
    if {[string match eco_floor_* [$net getName]]} {
        lappend low_nets [$net getName]
    }
}
set_net_routing -layers M2-M5 [get_nets $low_nets]

# The router moves neighbours to make way. The unchanged nets that have no wire on M6 or M7 are held below M6,
# so that a neighbour that gives way takes no M6 or M7 track either (ECO_UPPER lists the 1.0 nets that have one).
set upper_file [open $::env(ECO_UPPER)]
set upper_nets [dict create]
foreach name [split [read $upper_file] "\n"] {
    if {$name ne ""} {
        dict set upper_nets $name 1
    }
}
close $upper_file
set changed_names [lmap net $changed { $net getName }]
set held_low {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ![dict exists $start_pins $name] || [dict exists $upper_nets $name]
        || $name in $start_trunks || $name in $changed_names} continue
    lappend held_low $name
}
set_net_routing -layers M2-M5 [get_nets $held_low]
# Those that have such wiring give way last.
set upper_held [lmap name [dict keys $upper_nets] { if {$name in $changed_names || $name in $start_trunks} { continue } else { set name } }]
puts "eco: [llength $held_low] unchanged nets held below M6, [llength $upper_held] with M6 or M7 wiring give way last"
eco_route $lost $report_dir/eco_floor_drc_first.rpt
eco_extract $build_dir/eco_floor_first.spef
lassign [list [worst_slack -max] [worst_slack -min]] setup_first hold_first
puts "eco: first route, setup [format %.1f $setup_first] ps, hold [format %.1f $hold_first] ps in func"

# REPAIR OF THE NEW PATHS
# Every 1.0 cell is held, and so is every 1.0 net for the setup and slew repair, so that repair can only size
# the new cells and buffer the new nets. Hold repair may also put a buffer ahead of a new pin on a 1.0 net whose
# pins changed anyway, which the scan input of the first new flop needs. The margins are those of the 1.0
# route's repair; the shift mode's hold is repaired on its own constraints.
set start_cells_list {}
set start_nets_list {}
set changed_names [lmap net $changed { $net getName }]
set held_nets_list {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        lappend start_cells_list [$inst getName]
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $start_pins $name]} {
        lappend start_nets_list $name
        if {$name ni $changed_names} {
            lappend held_nets_list $name
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set cells_before_repair [llength [$block getInsts]]
set repair_pins [dict create]
foreach net [$block getNets] {
    dict set repair_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
global_route -start_incremental
set_dont_touch [get_cells $start_cells_list]
set_dont_touch [get_nets $start_nets_list]
repair_design -slew_margin 10
repair_timing -setup -setup_margin 10 -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap -skip_gate_cloning -skip_last_gasp
unset_dont_touch [get_nets $changed_names]
repair_timing -hold -hold_margin 15 -hold_missed_only -skip_cell_moves -skip_placing_again
read_sdc $::env(FLOW_SHIFT_SDC)
repair_timing -hold -hold_margin 15 -hold_missed_only -skip_cell_moves -skip_placing_again
read_sdc $::env(FLOW_SDC)
unset_dont_touch [get_cells $start_cells_list]
unset_dont_touch [get_nets $held_nets_list]
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]
puts "eco: repair added $repair_cells cells"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/eco_floor_placement.txt
set repaired_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $repair_pins $name]
        || [lsort [lmap iterm [$net getITerms] { $iterm getName }]] ne [dict get $repair_pins $name]} {
        lappend repaired_nets $net
    }
}
puts "eco: [llength $repaired_nets] nets changed by the repair are routed again"
set violations [eco_route $repaired_nets $report_dir/eco_floor_drc.rpt]

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start $name]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    set first [lindex $moved 0]
    set inst [$block findInst $first]
    error "eco: [llength $moved] 1.0 cells moved or changed, such as $first, from [dict get $start $first] to [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
save_stage final

# FIGURES
set cells_added 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        incr cells_added
    }
}
puts $figures "cells_added $cells_added"
puts $figures "flops_added [llength $flops]"
puts $figures "cells_moved [llength $moved]"
puts $figures "nets_changed [llength $changed]"
puts $figures "trunk_nets_changed [llength $changed_trunks]"
puts $figures "repair_cells $repair_cells"
puts $figures [format "setup_first_route_ps %.1f" $setup_first]
puts $figures [format "hold_first_route_ps %.1f" $hold_first]
puts $figures "router_violations $violations"
close $figures

# TIMING ON EXTRACTED WIRES
eco_extract $build_dir/final.spef
report_mode_timing final func
