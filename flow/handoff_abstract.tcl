# HAND-OFF: ABSTRACT
# The router's abstract of the final database, with every used layer obstructed over the whole die;
# flow/abstract.py then opens the reserved M7 tracks, the pin windows and M8 and M9.
source $::env(FLOW_DIR)/setup.tcl

read_db $build_dir/final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/abstract_raw.lef
