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
# The model leaves out every exception that names -to points, so the reset pins' bounds to the first
# stage of their synchronisers would come out as plain checks, a hold check among them that the block
# does not have. An exception from one port to pins is therefore written from the port alone, which the
# model keeps, once the timing below shows that the port reaches those pins and nothing else.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set sdc [open $handoff_dir/model_$corner.sdc w]
set dropped 0
set narrowed {}
foreach line [split $text "\n"] {
    if {[string match "set_driving_cell *" [string trim $line]]} {
        incr dropped
        continue
    }
    if {[regexp {^(set_max_delay|set_false_path)(.*) -from \[get_ports (\w+)\] -to \[get_pins (.+)\]$} \
             [string trim $line] -> command options port targets]} {
        puts $sdc "$command$options -from \[get_ports $port\]"
        dict set narrowed $port $targets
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

# NARROWED EXCEPTIONS
# A bound from the port alone also ends its paths where a constant of the mode stops them (the test
# bypass of the reset synchroniser), which is no check and leaves the model as it is.
dict for {port targets} $narrowed {
    set allowed [lmap pin [get_pins {*}$targets] {get_full_name $pin}]
    set reached {}
    set stopped {}
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        if {$pin in $allowed} {
            lappend reached $pin
            continue
        }
        set edges [get_timing_edges -from [$end pin]]
        set blocked [llength $edges]
        foreach edge $edges {
            if {![$edge is_disabled_constant]} {
                set blocked 0
            }
        }
        if {!$blocked} {
            error "handoff: $port reaches $pin, outside $targets, so its exception cannot be written from the port alone"
        }
        lappend stopped $pin
    }
    if {![llength $reached]} {
        error "handoff: $port reaches none of $targets"
    }
    set message "handoff: exception from $port written from the port alone: it reaches [join [lsort -unique $reached] {, }]"
    if {[llength $stopped]} {
        append message "; stopped by a constant at [join [lsort -unique $stopped] {, }]"
    }
    puts $message
}

report_checks -path_delay min_max -digits 1 > $handoff_dir/model_${corner}_paths.txt
write_timing_model -library_name danube_acq_[string tolower $corner] $handoff_dir/model_$corner.lib
