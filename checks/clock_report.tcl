set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macros {fakeram7_128x64 fakeram_256x128}
set_thread_count $::env(CLOCK_THREADS)

# SLOW CORNER ONLY
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
foreach vt {LVT RVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $file $vt SS]
    }
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}
read_def $::env(CLOCK_DEF)

# The constraints set propagated clocks once the tree is built, and their own derates.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
switch $::env(CLOCK_PARASITICS) {
    extract {
        if {!$routed} {
            puts "clock report: cannot run: $::env(CLOCK_DEF) holds no routed net to extract"
            exit 2
        }
        # The extraction reaches the timer only through a SPEF read back; without it, the arrivals
        # had no wire delay and read about 75 ps early.
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $::env(CLOCK_SPEF)
        read_spef $::env(CLOCK_SPEF)
    }
    placement {
        # Before routing only, as the flow estimates the tree: its wires mostly on upper metal, like M5.
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    default {
        puts "clock report: cannot run: parasitics '$::env(CLOCK_PARASITICS)' is neither extract nor placement"
        exit 2
    }
}
puts "clock report: $::env(CLOCK_DEF), $routed routed nets, parasitics by $::env(CLOCK_PARASITICS), SS libraries, the constraints' derates"

# ARRIVALS
# Rising-edge arrival at every register and memory clock pin of the clock, latest path (late derate).
# Skew is the spread of these arrivals, insertion delay the largest.
set clock $::env(CLOCK_NAME)
if {[llength [get_clocks -quiet $clock]] != 1} {
    puts "clock report: cannot run: no clock $clock in $::env(CLOCK_SDC)"
    exit 2
}
set sinks [all_registers -clock $clock -clock_pins]
if {![llength $sinks]} {
    puts "clock report: cannot run: no register clocked by $clock"
    exit 2
}
report_clock_latency -clocks $clock -digits 1
set latest -1.0
set earliest 1.0
set missing {}
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        lappend missing [get_full_name $pin]
        continue
    }
    set arrival [$path arrival]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
if {[llength $missing]} {
    puts "clock report: cannot run: [llength $missing] clock pins have no arrival, such as [lindex $missing 0]"
    exit 2
}
# MEMORIES
# Each memory clock pin with its edge, and the clock gate and tree net ahead of its buffer, where there is one.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set buffer [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    set feed [[$buffer findITerm A] getNet]
    set gate_text "no gate"
    foreach driver [$feed getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set gate_clock [get_pins [$gate getName]/CLK]
            set gate_text [format "gate %s at %.1f ps on %s" [$gate getName] \
                [get_property $gate_clock arrival_max_rise] [[[$gate findITerm CLK] getNet] getName]]
            set feed NULL
        }
    }
    if {$feed ne "NULL"} {
        set gate_text "no gate, buffer on [$feed getName]"
    }
    puts [format "memory %s pin at %.1f ps, edge %.1f ps, behind %s, %s" [$inst getName] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
        [$buffer getName] $gate_text]
}

set insertion_ps [expr {$latest * 1e12}]
set skew_ps [expr {($latest - $earliest) * 1e12}]
puts [format "sinks %d of %s" [llength $sinks] $clock]
puts [format "earliest %.1f ps at %s" [expr {$earliest * 1e12}] $earliest_pin]
puts [format "latest %.1f ps at %s" $insertion_ps $latest_pin]

set failed 0
foreach {name value limit} [list skew $skew_ps $::env(CLOCK_SKEW_LIMIT_PS) insertion $insertion_ps $::env(CLOCK_INSERTION_LIMIT_PS)] {
    set verdict pass
    if {$value > $limit} {
        set verdict FAIL
        set failed 1
    }
    puts [format "%s_%s_ps %.1f limit %s %s" $clock $name $value $limit $verdict]
}
if {$failed} {
    puts "clock report: FAIL"
    exit 1
}
puts "clock report: pass"
