# ECO ON THE ROUTED DATABASE
# What is left after routing is repaired on extracted wires: slew, then setup and hold to a margin of
# ECO_MARGIN_PS, small since only the last violations are meant. Every placed cell is locked around the
# legalization and released after it, so that only the new cells move (a resized cell keeps its place),
# and the placement must then be legal. The changed nets are routed again incrementally, and the fill
# put back.
# Expects the database, the constraints and the extracted parasitics loaded; ECO_REPORT names the file
# of figures before and after.

proc eco_slacks {} {
    return [list [worst_slack -max] [worst_slack -min]]
}

# Cells of the netlist, without fill and taps, which the stage removes and puts back.
proc eco_logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc eco_extract {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

set eco_report [open $::env(ECO_REPORT) w]
lassign [eco_slacks] setup_before hold_before
puts $eco_report [format "setup_before_ps %.1f" $setup_before]
puts $eco_report [format "hold_before_ps %.1f" $hold_before]
set block [ord::get_db_block]
set cells_before [eco_logic_cells]

if {$setup_before >= 0.0 && $hold_before >= 0.0} {
    puts "eco: nothing to repair (setup [format %.1f $setup_before] ps, hold [format %.1f $hold_before] ps)"
    puts $eco_report "router_violations 0"
    puts $eco_report "repaired 0"
} else {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_design -slew_margin 10 {*}$::env(FLOW_REPAIR_DESIGN_OPTIONS)
    repair_timing -setup -setup_margin $::env(ECO_MARGIN_PS)
    repair_timing -hold -hold_margin $::env(ECO_MARGIN_PS)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose -report_file_name $::report_dir/$::env(ECO_NAME)_placement.txt
    global_route -end_incremental
    set_thread_count $::env(FLOW_ROUTE_THREADS)
    detailed_route -output_drc $::report_dir/$::env(ECO_NAME)_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set_thread_count $::env(FLOW_THREADS)
    set drc [open $::report_dir/$::env(ECO_NAME)_drc.rpt]
    set violations [regexp -all {violation type} [read $drc]]
    close $drc
    puts $eco_report "router_violations $violations"
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    puts $eco_report "repaired 1"
}
