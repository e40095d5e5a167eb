source $::env(FLOW_DIR)/setup.tcl
source $build_dir/rules.tcl

# SHIFT HOLD
# The chains' links and the reset bypass are timed only in the shift mode, so their hold is repaired
# in a session of that mode alone, with the margin of the functional repair.
read_db $build_dir/cts_func.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_placement_padding -masters $rules_padding_masters -left $rules_padding_sites -right $rules_padding_sites
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement.txt
save_stage cts

# REPORTS
estimate_parasitics -placement
report_mode_timing cts shift
report_design_area > $report_dir/cts_area.txt
