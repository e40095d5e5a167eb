source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/place.odb
read_sdc $::env(FLOW_SHIFT_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
report_mode_timing place shift

set handle [open $report_dir/place_shift_check_setup.txt]
set gaps [string trim [read $handle]]
close $handle
set file [open $report_dir/place_shift_checks.txt w]
puts $file "shift_constraint_gaps [expr {$gaps eq "" ? 0 : [llength [split $gaps \n]]}]"
close $file
