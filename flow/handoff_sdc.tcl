# HAND-OFF: CONSTRAINTS OF ONE MODE
# The constraints of HANDOFF_MODE (func or shift) as the timer holds them once the tree is built, with
# every command of their own and of the helper they source written out.
source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_DIR)/danube_acq_$::env(HANDOFF_MODE).sdc
