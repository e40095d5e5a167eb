set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Slow corner, every threshold named in SYNTH_VT; the first file sets the units (ps, fF).
# The macros' views come last, since they are in ns and pF.
foreach vt $::env(SYNTH_VT) {
    read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib.gz]
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $lef_dir/$macro.lef
}

# CELLS
# Flops only where a scan twin exists (DFFHQNx1..x3 become SDFHx1..x3 after the floorplan).
# Scan flops and clock gates are placed by the flow and the RTL, never inferred.
# The smallest fractional sizes are left out, as the kit does, to ease pin access.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*
    SDF* ICG*
}

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters $::env(SYNTH_SOURCES)
set_keep_hierarchy $::env(SYNTH_UNITS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages
report_results

write_netlist -flat -paths $out_dir/$top.v
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt

# COUNT BY UNIT
# A cell belongs to the unit whose instance begins its name (u_beam[3].u_lane[2]... counts to u_beam).
set count [dict create]
foreach cell [get_cells *] {
    set unit top
    regexp {^([A-Za-z_]+)[^./]*[./]} [get_full_name $cell] -> unit
    set master [get_property $cell ref_name]
    dict incr count $unit,cells
    dict incr count $unit,flops [string match DFF* $master]
    if {![dict exists $count $unit,area]} {
        dict set count $unit,area 0.0
    }
    dict set count $unit,area [expr {[dict get $count $unit,area] + [get_property $cell area]}]
}
set units [lsort -unique [lmap key [dict keys $count] { lindex [split $key ,] 0 }]]
set file [open $out_dir/units.tsv w]
puts $file "unit\tcells\tflops\tarea_um2"
foreach unit $units {
    puts $file [format "%s\t%d\t%d\t%.1f" $unit [dict get $count $unit,cells] [dict get $count $unit,flops] [dict get $count $unit,area]]
}
close $file
