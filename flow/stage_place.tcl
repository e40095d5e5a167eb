source $::env(FLOW_DIR)/setup.tcl
source $build_dir/rules.tcl
source $::env(FLOW_DIR)/scan.tcl

load_stage floorplan
source $::env(FLOW_DIR)/place.tcl
scan_stitch_chains

# REPAIR
# Slew, load and fanout; scan_en's tree too, which its case analysis would else leave as one net.
# Then setup by sizing and threshold swaps under ideal clocks; hold waits for the tree. Legalizing
# the repaired cells cost up to 85 ps, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_design {*}$::env(FLOW_REPAIR_DESIGN_OPTIONS)
repair_timing -setup
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose -report_file_name $report_dir/place_placement.txt
save_stage place

# REPORTS
estimate_parasitics -placement
report_mode_timing place func
report_design_area > $report_dir/place_area.txt
report_cell_usage > $report_dir/place_cells.txt

# CHECKS
# Macros: placed and fixed, inside the core, in an orientation that the master allows, on no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal_macros 0
foreach inst $macros {
    set box [$inst getBBox]
    set symmetric [expr {[[$inst getMaster] getSymmetryX] && [[$inst getMaster] getSymmetryY]}]
    set fault [expr {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        set fault 1
    }
    if {[$inst getOrient] ni [expr {$symmetric ? {R0 MX MY R180} : {R0}}]} { set fault 1 }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            set fault 1
        }
    }
    if {$fault} {
        puts "illegal macro [$inst getName] at [$box xMin] [$box yMin] [$inst getOrient] [$inst getPlacementStatus]"
        incr illegal_macros
    }
}

# Supplies: every supply pin on a net of its kind, and each supply net one connected grid.
set open_supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            incr open_supply_pins
        }
    }
}
set broken_grids 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/place_grid_$net.txt} message]} {
        puts "supply net $net: $message"
        incr broken_grids
    }
}

# Threshold mix: SLVT at most 35% of the cells.
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr vt_count $vt }
}
set slvt_percent [expr {100.0 * [dict get $vt_count SL] / ([dict get $vt_count L] + [dict get $vt_count R] + [dict get $vt_count SL])}]

set handle [open $report_dir/place_func_check_setup.txt]
set gaps [string trim [read $handle]]
close $handle

set file [open $report_dir/place_checks.txt w]
puts $file "macros [llength $macros]"
puts $file "illegal_macros $illegal_macros"
puts $file "open_supply_pins $open_supply_pins"
puts $file "broken_supply_grids $broken_grids"
puts $file [format "slvt_percent %.1f" $slvt_percent]
puts $file "func_constraint_gaps [expr {$gaps eq "" ? 0 : [llength [split $gaps \n]]}]"
close $file
