set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_128x64 fakeram_256x128} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Routing and cells without the supply straps, which would cover the rest at this size.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
