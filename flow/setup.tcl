set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macros {fakeram7_128x64 fakeram_256x128}
set_thread_count $::env(FLOW_THREADS)

# LEF
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# CORNERS
# Slow for setup, fast for hold; the macros have a typical view only, which serves both.
define_corners slow fast
foreach {corner kind} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                      SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $file $vt $kind]
        }
    }
    foreach macro $macros {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# CELLS
# As in synthesis: no fractional sizes, no flop without a scan twin. Scan flops and
# clock gates are free here, since the scan step places the first and the RTL the second.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2p67DC* ICGx4DC* ICGx5p33DC* ICGx6p67DC* ICGx8DC*}

set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# Loads the database of an earlier stage, with the functional constraints and wire values.
proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
    read_sdc $::env(FLOW_SDC)
    source $::platform_dir/setRC.tcl
}

# Writes the database, the DEF and the netlist of a stage.
proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

# Timing of one mode, into reports/<stage>_<mode>_timing.txt, and its constraint gaps into
# reports/<stage>_<mode>_check_setup.txt (empty when the constraints leave nothing untimed).
proc report_mode_timing {stage mode} {
    set prefix $::report_dir/${stage}_${mode}
    check_setup -verbose > ${prefix}_check_setup.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold_paths.txt
    set file [open ${prefix}_timing.txt w]
    puts $file [format "setup_wns_ps %.1f" [expr {min(0.0, [worst_slack -max])}]]
    puts $file [format "setup_worst_ps %.1f" [worst_slack -max]]
    puts $file [format "setup_tns_ps %.1f" [total_negative_slack -max]]
    puts $file [format "hold_worst_ps %.1f" [worst_slack -min]]
    puts $file [format "hold_tns_ps %.1f" [total_negative_slack -min]]
    close $file
}
