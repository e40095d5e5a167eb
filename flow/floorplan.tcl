set block [ord::get_db_block]
set db [ord::get_db]
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc master_area {master} { expr {[$master getWidth] * [$master getHeight] / 1e6} }

# OUTLINE
# The die and core are frozen at the RTL freeze (the plan's sections "Sizes and margins" and "RTL freeze"),
# so that a later netlist change, such as an ECO or an area recovery, cannot move them. They were derived
# once from the frozen netlist: cells as they are after scan (each flop as its scan twin), taps and macros
# at 48% of the core, 1.5:1, a margin of 8 rows (40 sites, 45 M4 pitches) and a die width on three M7
# pitches. The outline report gives the netlist's utilization against this fixed core.
set die_width 227.136
set die_height 152.820
set margin 2.16
set core_width 222.804
set core_height 148.500
set row_height 0.27
set site_width 0.054
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_distance 25

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1} twin]} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

set core [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t

# TRACKS
# The reserved M7 tracks are taken out once the power grid stands (at the end of its script).
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Fold buffers in two columns of four at the west, power memories side by side in the east, the outer
# ones flush with the core's edge; the ports' wires cross them above M4.
# Each macro's pins face the logic between its pair: the pin edge is found from the master,
# and the macro is mirrored where that edge would face away.
set halo 2.16
set macro_grid_x 0.432 ;# sites, M3 and M5 pitches
set macro_grid_y 2.16 ;# rows and M4 pitch, so the pins meet M4 tracks
set fold_channel 25.92
set power_channel 25.92
set core_llx [lindex $core 0]
set core_lly [lindex $core 1]
set core_urx [lindex $core 2]

proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lsort -dictionary -index 0 $found
}

# West when the master's signal pins lie on its left edge in R0.
proc pin_edge {master} {
    set left 0
    set right 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        if {[$box xMin] < [$master getWidth] / 2} { incr left } else { incr right }
    }
    expr {$left >= $right ? "west" : "east"}
}

proc place_column {macros x y gap facing} {
    foreach entry $macros {
        set inst [lindex $entry 1]
        set master [$inst getMaster]
        set orient [expr {[pin_edge $master] eq $facing ? "R0" : "MY"}]
        place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst [ord::microns_to_dbu $::halo] [ord::microns_to_dbu $::halo] \
            [ord::microns_to_dbu $::halo] [ord::microns_to_dbu $::halo]
        set y [expr {$y + [$master getHeight] / 1000.0 + $gap}]
    }
}

set fold [macros_of fakeram7_128x64]
set fold_master [[lindex $fold 0 1] getMaster]
set fold_width [expr {[$fold_master getWidth] / 1000.0}]
set fold_gap [expr {2 * $halo}]
set fold_height [expr {4 * [$fold_master getHeight] / 1000.0 + 3 * $fold_gap}]
set fold_y [snap_down [expr {$core_lly + ($core_height - $fold_height) / 2}] $macro_grid_y]
set fold_west_x $core_llx
set fold_east_x [snap_up [expr {$fold_west_x + $fold_width + $fold_channel}] $macro_grid_x]
place_column [lrange $fold 0 3] $fold_west_x $fold_y $fold_gap east
place_column [lrange $fold 4 7] $fold_east_x $fold_y $fold_gap west

set power [macros_of fakeram_256x128]
set power_master [[lindex $power 0 1] getMaster]
set power_width [expr {[$power_master getWidth] / 1000.0}]
set power_y [snap_down [expr {$core_lly + ($core_height - [$power_master getHeight] / 1000.0) / 2}] $macro_grid_y]
set power_east_x [expr {$core_urx - $power_width}]
set power_west_x [snap_down [expr {$power_east_x - $power_channel - $power_width}] $macro_grid_x]
place_column [lrange $power 0 0] $power_west_x $power_y 0 east
place_column [lrange $power 1 1] $power_east_x $power_y 0 west

# ROWS AND TAPS
# Row pieces narrower than 14 um beside a macro get no tap, so they are removed.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo -row_min_width 14

set placed_taps 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} { incr placed_taps }
}
set tap_area [expr {$placed_taps * [master_area $tap_master]}]
set outline [open $report_dir/outline.txt w]
puts $outline [format "cell_area_um2 %.1f\ntap_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.3f %.3f\ndie_um %.3f %.3f\nutilization %.4f\naspect %.4f" \
    $cell_area $tap_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]
close $outline

# SCAN FLOPS
# The constraints name registers, so they are read once the flops have become their scan twins.
scan_swap_flops
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# PINS
# Sample input and its clock at the west, reports at the east, the register port at the north, test at the
# south. Up to release 1.1 place_pins chose the places within each edge from the netlist, which a new netlist
# moves. The block's abstract sits in the chip floorplan, so the pins are now those of release 1.1, written
# out by make frozen-pins.
source $::env(FLOW_DIR)/frozen_pins.tcl
