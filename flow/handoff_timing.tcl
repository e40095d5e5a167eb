# HAND-OFF: TIMING MODEL OF ONE CORNER
# One corner a session: with both loaded, the fast model would take the slow clock-to-output delays and
# hide hold misses at the top. The model is written from the functional constraints without the
# driving cell at the ports, which would otherwise be counted into every arc, the clock's included.
# HANDOFF_CORNER is SS or FF.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macros {fakeram7_128x64 fakeram_256x128}
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(FLOW_THREADS)

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $file $vt $corner]
    }
}
# The macros have a typical view only, which serves both corners, as in the flow.
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(FLOW_BUILD)/final.odb

# The functional constraints without set_driving_cell.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set sdc [open $handoff_dir/model_$corner.sdc w]
set dropped 0
foreach line [split $text "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        incr dropped
        continue
    }
    puts $sdc $line
}
close $sdc
if {$dropped == 0} {
    error "handoff: no set_driving_cell line found in $::env(FLOW_SDC)"
}
set ::clock_tree_built 1
read_sdc $handoff_dir/model_$corner.sdc
read_spef $::env(FLOW_BUILD)/final.spef
report_checks -path_delay min_max -digits 1 > $handoff_dir/model_${corner}_paths.txt
write_timing_model -library_name danube_acq_[string tolower $corner] $handoff_dir/model_$corner.lib
