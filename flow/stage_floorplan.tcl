source $::env(FLOW_DIR)/setup.tcl
source $build_dir/rules.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
source $::env(FLOW_DIR)/floorplan.tcl
source $::env(FLOW_DIR)/pdn.tcl
source $::env(FLOW_DIR)/spares.tcl

save_stage floorplan
