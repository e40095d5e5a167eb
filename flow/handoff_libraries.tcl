set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macros {fakeram7_128x64 fakeram_256x128}

# LEF
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}

# LIBERTY OF ONE CORNER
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
