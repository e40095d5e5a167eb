# DETAILED ROUTE
# It dominates the run, so it alone takes the larger thread count.
set_routing_layers -signal M2-M7 -clock [join $rules_trunk_layers -]
source $::env(FLOW_ROUTE_HOOK)
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set_thread_count $::env(FLOW_THREADS)

# ROUTED REPAIR
# Extraction took about 10 ps of hold from the global route's estimate at the register port's inputs,
# so slew, setup and hold are repaired again on extracted wires with the margins of global routing, and
# scan_en's tree sized again behind the repair. The changed cells are legalized, their nets routed again,
# and the route finished.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_repair.spef
read_spef $build_dir/route_repair.spef
repair_design -slew_margin 10 {*}$::env(FLOW_REPAIR_DESIGN_OPTIONS)
repair_timing -setup -setup_margin 70
repair_timing -hold -hold_margin 15
lassign [size_scan_enable_tree] resized tree_cells
puts "route: $resized of $tree_cells cells of scan_en's tree resized after the repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental
set_thread_count $::env(FLOW_ROUTE_THREADS)
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set_thread_count $::env(FLOW_THREADS)

# TRUNK PIN ACCESS
# A trunk net reaches its pins from M6 and M7 through the lower layers. Where other trunks hold the
# tracks next to a pin, the router can take a lower-layer segment longer than the 0.5 um that the rules
# report allows for pin access. Each such net is routed again alone with the rest in place, which has
# found a shorter way.
proc trunk_access_nets {lower_layers allowance} {
    set nets {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [clock_trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia] || [$iterator isPatch]} continue
            if {[lsearch $lower_layers [[$shape getTechLayer] getName]] < 0} continue
            if {[$shape getLength] > $allowance} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

set access_allowance [ord::microns_to_dbu 0.5]
for {set round 1} {$round <= 3} {incr round} {
    set long_access [trunk_access_nets {M1 M2 M3 M4 M5} $access_allowance]
    puts "trunk pin access: [llength $long_access] nets with a longer lower-layer segment, round $round"
    if {![llength $long_access]} break
    global_route -start_incremental
    foreach net $long_access {
        puts "trunk pin access: [$net getName] routed again"
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set_thread_count $::env(FLOW_ROUTE_THREADS)
    detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set_thread_count $::env(FLOW_THREADS)
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check finds nothing to count; it runs to show that.
check_antennas -report_file $report_dir/route_antennas.txt

# FILL
# Plain fillers only, of each threshold so that the implants stay whole; decap cells put in after
# routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
