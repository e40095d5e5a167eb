# The metal-only change's layout (METAL_DEF, spliced by flow/metal_def.py) as the level's database, with the
# trunk pin-access check ahead of the rules report and timing on extracted wires.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

read_def $::env(METAL_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# TRUNK PIN ACCESS
# The rules report allows a trunk net 0.5 um below M6 for pin access. The change routes no trunk, so a longer
# segment is counted, not routed again.
set long_access {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set allowance [ord::microns_to_dbu 0.5]
foreach net [clock_trunk_nets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [$iterator isPatch]} continue
        if {[[$shape getTechLayer] getName] ni {M1 M2 M3 M4 M5}} continue
        if {[$shape getLength] > $allowance} {
            lappend long_access [$net getName]
            break
        }
    }
}
puts "trunk pin access: [llength $long_access] nets with a longer lower-layer segment"
save_stage final

set drc [open $report_dir/metal_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
set figures [open $report_dir/metal_figures.txt w]
puts $figures "trunk_long_access [llength $long_access]"
puts $figures "router_violations $violations"
close $figures

# TIMING ON EXTRACTED WIRES
# The change's paths at both corners: the three read-data joins, the flag's flop and the scan hop around it
# (the edit's list), in the functional mode and then in shift.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_mode_timing final func
set pins_file [open $report_dir/metal_path_pins.txt]
set path_pins [lsearch -all -inline -not [split [read $pins_file] "\n"] {}]
close $pins_file
set paths [open $report_dir/metal_paths.txt w]
foreach {mode sdc} [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)] {
    read_sdc $sdc
    foreach pin $path_pins {
        foreach {corner delay} {slow max fast min} {
            set path [find_timing_paths -path_delay $delay -corner $corner -to [get_pins $pin]]
            puts $paths [format "%s %s %s %s %.1f" $mode $pin $corner $delay \
                [expr {[llength $path] ? [$path slack] * 1e12 : 1e30}]]
        }
    }
}
close $paths
