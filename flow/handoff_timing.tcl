# HAND-OFF: TIMING MODEL OF ONE CORNER
# One corner a session: with both loaded, the fast model would take the slow clock-to-output delays and
# hide hold misses at the top. The model is written from the functional constraints without the
# driving cell at the ports, which would otherwise be counted into every arc, the clock's included.
# HANDOFF_CORNER is SS or FF.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set_thread_count $::env(FLOW_THREADS)
source $::env(FLOW_DIR)/handoff_libraries.tcl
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
