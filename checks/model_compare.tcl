set figures_path $::env(MODEL_FIGURES)
set design $::env(MODEL_DESIGN)
set_thread_count $::env(FLOW_THREADS)
set unit 1e12

# BLOCK OR WRAPPER
# The block is timed as its model was written: the functional constraints without set_driving_cell, at
# one corner, with the routed parasitics. With MODEL_EXCEPTIONS=drop the path exceptions go too, so that
# the figures they change can be told from the rest. The wrapper is the model alone in a top of the same
# ports, with constraints as the chip would give it.
switch $design {
    block {
        set corner $::env(MODEL_CORNER)
        set exceptions $::env(MODEL_EXCEPTIONS)
        if {$exceptions ni {keep drop}} {
            error "model compare: MODEL_EXCEPTIONS is $exceptions, not keep or drop"
        }
        source $::env(FLOW_DIR)/handoff_libraries.tcl
        read_db $::env(FLOW_BUILD)/final.odb
        set source [open $::env(FLOW_SDC)]
        set text [read $source]
        close $source
        set sdc_path [file rootname $figures_path].sdc
        set sdc [open $sdc_path w]
        set dropped_drivers 0
        set dropped_exceptions 0
        foreach line [split $text "\n"] {
            set command [lindex [split [string trim $line]] 0]
            if {$command eq "set_driving_cell"} {
                incr dropped_drivers
                continue
            }
            if {$exceptions eq "drop" && $command in {set_max_delay set_min_delay set_false_path set_multicycle_path}} {
                if {[string index [string trimright $line] end] eq "\\"} {
                    error "model compare: cannot drop a continued line: $line"
                }
                incr dropped_exceptions
                continue
            }
            puts $sdc $line
        }
        close $sdc
        if {$dropped_drivers == 0} {
            error "model compare: no set_driving_cell line in $::env(FLOW_SDC)"
        }
        if {$exceptions eq "drop" && $dropped_exceptions == 0} {
            error "model compare: no path exception in $::env(FLOW_SDC)"
        }
        set ::clock_tree_built 1
        read_sdc $sdc_path
        read_spef $::env(FLOW_BUILD)/final.spef
        set title "block $corner exceptions $exceptions dropped $dropped_exceptions"
    }
    wrapper {
        read_liberty $::env(MODEL_LIB)
        read_verilog $::env(MODEL_WRAPPER)
        link_design $::env(MODEL_WRAPPER_TOP)
        read_sdc $::env(MODEL_WRAPPER_SDC)
        set title "wrapper $::env(MODEL_LIB)"
    }
    default {
        error "model compare: MODEL_DESIGN is $design, not block or wrapper"
    }
}
set figures [open $figures_path w]
puts $figures $title

# CLOCKS
# Insertion delay is the arrival at every register clock pin, earliest and latest, counted from the edge
# at the clock pin. The wrapper has no registers of its own, so it gives the periods alone.
set clock_ports {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "model compare: clock $name has [llength $sources] sources"
    }
    set port [get_full_name [lindex $sources 0]]
    lappend clock_ports $port
    set waveform {}
    foreach edge_time [$clock waveform] {
        lappend waveform [expr {$edge_time * $unit}]
    }
    if {[lindex $waveform 0] != 0} {
        error "model compare: clock $name rises at [lindex $waveform 0] ps, not 0"
    }
    puts $figures "clock $port $name period [get_property $clock period]"
    if {$design eq "wrapper"} {
        continue
    }
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
        error "model compare: no register clocked by $name"
    }
    foreach edge {rise fall} edge_time $waveform {
        set earliest {}
        set latest {}
        foreach pin $sinks {
            set early [expr {[get_property $pin arrival_min_$edge] - $edge_time}]
            set late [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
        }
        puts $figures "arc $port latency_min $edge $earliest check [llength $sinks] $name"
        puts $figures "arc $port latency_max $edge $latest check [llength $sinks] $name"
    }
    puts $figures "arc $port min_period rise [expr {[sta::find_clk_min_period $clock 0] * $unit}] check 0 $name"
}

# PORTS
# For an input, each path from it gives a requirement relative to the clock at its pin: setup is the data
# delay plus the setup time less the capture clock's insertion, hold the capture clock's insertion plus
# the hold time less the data delay; the worst over the paths is kept. For an output, the clock-to-output
# delay is the data arrival counted from the launching edge at the clock pin, the latest or earliest of
# all its paths: the worst slack need not be the latest arrival, since the output delay counts from a
# register inside and so earns each launching register its own clock reconvergence credit. A path under
# set_max_delay counts from no clock, and gives the latest arrival at the pin that its bound allows.
proc port_figure {port kind edge} {
    global unit
    set pin [get_ports $port]
    switch $kind {
        setup {set ends [find_timing_paths -${edge}_from $pin -path_delay max -group_path_count 1000 \
                             -endpoint_path_count 1 -unique_paths_to_endpoint]}
        hold {set ends [find_timing_paths -${edge}_from $pin -path_delay min -group_path_count 1000 \
                            -endpoint_path_count 1 -unique_paths_to_endpoint]}
        co_max {set ends [find_timing_paths -${edge}_to $pin -path_delay max -group_path_count 1000 \
                              -endpoint_path_count 1000]}
        co_min {set ends [find_timing_paths -${edge}_to $pin -path_delay min -group_path_count 1000 \
                              -endpoint_path_count 1000]}
    }
    if {[llength $ends] >= 1000} {
        error "model compare: $port has 1000 or more $kind paths, more than this check reads"
    }
    set worst {}
    set types {}
    set clocks {}
    foreach end $ends {
        if {[$end is_unconstrained]} {
            continue
        }
        set start [[$end path] start_path]
        set delay [expr {[$end data_arrival_time] - [$start arrival]}]
        if {[$end is_path_delay]} {
            set type path_delay
            set clock -
            set value [expr {([$end required] - $delay) * $unit}]
            set later 0
        } elseif {$kind eq "setup"} {
            set type check
            set clock [get_name [$end target_clk]]
            set value [expr {($delay + [$end margin] - [$end target_clk_delay]) * $unit}]
            set later 1
        } elseif {$kind eq "hold"} {
            set type check
            set clock [get_name [$end target_clk]]
            set value [expr {([$end target_clk_delay] + [$end margin] - $delay) * $unit}]
            set later 1
        } else {
            set type check
            set clock [get_name [$end source_clk]]
            set value [expr {[$end data_arrival_time] * $unit}]
            set later [expr {$kind eq "co_max"}]
        }
        if {$type ni $types} {
            lappend types $type
        }
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
        if {$worst eq "" || ($later ? $value > $worst : $value < $worst)} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        return "none"
    }
    if {[llength $types] > 1 || [llength $clocks] > 1} {
        error "model compare: $port $kind $edge mixes [join $types {, }] paths of [join $clocks {, }]"
    }
    return "$worst $types [llength $ends] $clocks"
}

foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set kinds {setup hold}
    } else {
        set kinds {co_max co_min}
    }
    puts $figures "port $name $direction"
    foreach kind $kinds {
        foreach edge {rise fall} {
            puts $figures "arc $name $kind $edge [port_figure $name $kind $edge]"
        }
    }
}
close $figures
puts "model compare: $figures_path"
