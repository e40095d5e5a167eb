source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef
report_mode_timing final shift
