# TIMING BUDGET OF A METAL-ONLY CHANGE
# The routed database timed with a whole sign-off run's extraction and effective constraints (func mode at
# BUDGET_CORNER): for each endpoint pin of BUDGET_ENDPOINTS the worst setup and hold slack, and for each pin of
# BUDGET_PINS its latest and earliest arrival and the slack of the worst path through it. The figures are the
# budget that a change in series with these pins may spend (plan section "Release 1.5").
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macros {fakeram7_128x64 fakeram_256x128}
set corner $::env(BUDGET_CORNER)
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
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(BUDGET_DB)
set_cmd_units -time ns -capacitance fF
read_sdc $::env(BUDGET_SIGNOFF)/timing/func/$corner/effective.sdc
set_cmd_units -time ps -capacitance fF
read_spef $::env(BUDGET_SIGNOFF)/parasitics/$corner.spef

proc slack_ps {value} {
    if {$value > 1e20 || $value < -1e20} {
        return "none"
    }
    return [format %.1f $value]
}

set out [open $::env(BUDGET_REPORT) w]
puts $out "# Timing budget at $corner, func mode (flow/metal_budget.tcl), database $::env(BUDGET_DB),\
    extraction and constraints of $::env(BUDGET_SIGNOFF)"
foreach name $::env(BUDGET_ENDPOINTS) {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out "endpoint $name setup_ps [slack_ps $setup] hold_ps [slack_ps $hold]"
}
foreach name $::env(BUDGET_PINS) {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max]
    set early [get_property $pin arrival_min]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $out "pin $name late_ps [slack_ps $late] early_ps [slack_ps $early] setup_ps [slack_ps $setup] hold_ps [slack_ps $hold]"
}
close $out
foreach name $::env(BUDGET_ENDPOINTS) {
    report_checks -path_delay max -to [get_pins $name] -format full_clock_expanded -fields {fanout cap slew} \
        -digits 1 >> $::env(BUDGET_REPORT)
}
