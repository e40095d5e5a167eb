# Procedures of the release 1.1 ECO (flow/stage_eco_floor_place.tcl): the 1.0 nets and pins that the ECO logic
# reads or takes over, the netlist edit, the scan stitch and the start positions of the new cells.

# The one instance whose name, without the database's escapes before brackets, matches the expression.
proc eco_instance {expression} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $expression [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $expression"
    }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {first second} {
    expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clk_smp domain reset as the units read it: the reset synchronizer's second stage, through the test-mode
# selection (a NOR, an AO21 and inverters), gives the roots, and their copies are the nets that buffers repeat it on.
# Of these the one whose driver lies nearest to POINT is taken.
proc eco_reset_net {point} {
    set net [eco_pin_net [eco_instance {^u_rst_smp\.stage2\$}] QN]
    foreach master {NOR2 AO21 INV} {
        set next {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match ${master}* [[$inst getMaster] getName]]} {
                lappend next [eco_pin_net $inst Y]
            }
        }
        if {[llength $next] == 0 || ([llength $next] > 1 && $master ne "INV")} {
            error "eco: the reset selection has [llength $next] ${master} cells after [$net getName]"
        }
        set net [lindex $next 0]
    }
    set copies $next
    set queue $next
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set out [eco_pin_net $inst Y]
                lappend copies $out
                lappend queue $out
            }
        }
    }
    set best ""
    foreach copy $copies {
        set driver [eco_driver $copy]
        set distance [eco_distance [eco_center [$driver getInst]] $point]
        if {$best eq "" || $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    puts "eco: reset from [llength $next] inverters, [llength $copies] copies, [$best getName] taken"
    return $best
}

# Port bit of the ECO logic to the 1.0 net it reads (inputs), or to the 1.0 flop pin it takes over (outputs,
# as {INST PIN}).
proc eco_port_map {} {
    set map [dict create]
    set gate [eco_instance {^u_regs\.u_cfar_scale_gate\.u_icg$}]
    dict set map clk [eco_pin_net $gate CLK]
    dict set map scan_en [eco_pin_net $gate SE]
    set write_error [eco_instance {^u_regs\.write_error\$}]
    dict set map rst [eco_reset_net [eco_center $write_error]]
    foreach bit {0 1} {
        dict set map state_n\[$bit\] [eco_pin_net [eco_instance "^u_regs\\.state\\\[$bit\\\]\\\$"] QN]
    }
    dict set map access_we_n [eco_pin_net [eco_instance {^u_regs\.access_we\$}] QN]
    dict set map busy_n [eco_pin_net [eco_instance {^u_regs\.busy\$}] QN]
    for {set bit 0} {$bit < 12} {incr bit} {
        dict set map access_addr_n\[$bit\] [eco_pin_net [eco_instance "^u_regs\\.access_addr\\\[$bit\\\]\\\$"] QN]
    }
    for {set bit 0} {$bit < 16} {incr bit} {
        dict set map access_wdata_n\[$bit\] [eco_pin_net [eco_instance "^u_regs\\.access_wdata\\\[$bit\\\]\\\$"] QN]
        set flop [eco_instance "^u_regs\\.held_rdata\\\[$bit\\\]\\\$"]
        dict set map held_rdata_old\[$bit\] [eco_pin_net $flop D]
        dict set map held_rdata_next\[$bit\] [list $flop D]
    }
    dict set map write_error_old [eco_pin_net $write_error D]
    dict set map write_error_next [list $write_error D]
    for {set bit 0} {$bit < 128} {incr bit} {
        dict set map cell_word_n\[$bit\] [eco_pin_net [eco_instance "^u_cfar\\.cell_word\\\[$bit\\\]\\\$"] QN]
    }
    for {set slot 0} {$slot < 4} {incr slot} {
        foreach name {slot_valid slot_odd} {
            set flop [eco_instance "^u_cfar\\.$name\\\[$slot\\\]\\\$"]
            dict set map ${name}_old\[$slot\] [eco_pin_net $flop D]
            dict set map ${name}_next\[$slot\] [list $flop D]
        }
        for {set bit 0} {$bit < 16} {incr bit} {
            set flop [eco_instance "^u_cfar\\.slot_power\\\[$slot\\\]\\\[$bit\\\]\\\$"]
            set index [expr {16 * $slot + $bit}]
            dict set map slot_power_old\[$index\] [eco_pin_net $flop D]
            dict set map slot_power_next\[$index\] [list $flop D]
        }
    }
    return $map
}

# Names in the database: the new register and its gate take the names that synthesis of the patched RTL gives
# them, with brackets escaped as in every 1.0 name; the other cells and the new nets are named after the ECO.
proc eco_cell_name {name} {
    if {[regexp {^cfg_cfar_floor\[([0-9]+)\]\$} $name -> bit]} {
        return "u_regs.cfg_cfar_floor\\\[$bit\\\]\$_DFF_P_"
    }
    if {$name eq "u_cfar_floor_icg"} {
        return "u_regs.u_cfar_floor_gate.u_icg"
    }
    return "eco_floor_$name"
}

# The netlist edit. The ECO logic's flops are made as their scan twins, as the flow's scan step makes every flop.
# An output of the ECO logic gets a new net, which then takes over the 1.0 flop pin from the 1.0 net.
# Returns the new instances.
proc eco_apply {cells ports map} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set nets [dict create]
    set added {}
    foreach cell $cells {
        lassign $cell name master_name pins
        if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
            set master_name SDFH$drive$suffix
        }
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no cell $master_name"
        }
        set inst [odb::dbInst_create $block $master [eco_cell_name $name]]
        if {$inst eq "NULL"} {
            error "eco: [eco_cell_name $name] could not be made"
        }
        lappend added $inst
        foreach {pin net} $pins {
            lassign $net kind net_name
            if {$kind eq "port" && [dict get $ports $net_name] eq "input"} {
                set target [dict get $map $net_name]
            } else {
                if {![dict exists $nets $net_name]} {
                    set prefix [expr {$kind eq "new" ? "eco_floor_net" : "eco_floor_"}]
                    set made [odb::dbNet_create $block $prefix[string map {[ _ ] ""} $net_name]]
                    if {$made eq "NULL"} {
                        error "eco: net $prefix$net_name could not be made"
                    }
                    dict set nets $net_name $made
                }
                set target [dict get $nets $net_name]
            }
            [$inst findITerm $pin] connect $target
        }
    }
    set taken 0
    dict for {bit direction} $ports {
        if {$direction ne "output"} continue
        if {![dict exists $nets $bit]} {
            error "eco: output $bit of the ECO logic is driven by no cell"
        }
        lassign [dict get $map $bit] flop flop_pin
        set iterm [$flop findITerm $flop_pin]
        $iterm disconnect
        $iterm connect [dict get $nets $bit]
        incr taken
    }
    puts "eco: [llength $added] cells and [dict size $nets] nets added, $taken 1.0 flop pins taken over"
    return $added
}

# Nets of the clock network from one clock port, through buffers, inverters and clock gates.
proc eco_clock_domain_nets {port} {
    set seen [dict create]
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [clock_is_sink $iterm]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG|CKINV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    return $seen
}

# The new flops join the clk_smp chain that passes nearest to them: they go in ahead of the nearest 1.0 flop
# whose scan input comes from another flop, in order of a nearest-neighbour walk from that flop's predecessor.
# The chain grows by their number; scan ports and the chain count stay. Returns the flop they precede.
proc eco_stitch {flops} {
    set block [ord::get_db_block]
    set smp_nets [eco_clock_domain_nets clk_smp]
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        lassign [eco_center $flop] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    set new_names [lmap flop $flops { $flop getName }]
    set best ""
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [$inst getName] in $new_names} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || ![dict exists $smp_nets [$clock getName]]} continue
        set scan_net [[$inst findITerm SI] getNet]
        if {$scan_net eq "NULL"} continue
        set driver [eco_driver $scan_net]
        if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
        set distance [eco_distance [eco_center $inst] $middle]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no clk_smp chain found"
    }
    set scan_net [[$best findITerm SI] getNet]
    set scan_enable [eco_pin_net $best SE]
    set point [eco_center [[eco_driver $scan_net] getInst]]
    set left $flops
    set order {}
    while {[llength $left]} {
        set nearest 0
        set nearest_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
            set distance [eco_distance [eco_center [lindex $left $index]] $point]
            if {$nearest_distance eq "" || $distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        set flop [lindex $left $nearest]
        set left [lreplace $left $nearest $nearest]
        lappend order $flop
        set point [eco_center $flop]
    }
    set previous $scan_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set previous [eco_pin_net $flop QN]
    }
    set iterm [$best findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    puts "eco: [llength $order] flops stitched ahead of [$best getName], after [[[eco_driver $scan_net] getInst] getName]"
    return $best
}

# Start positions for the legalizer: each new cell at the mean of the 1.0 pins it reads or takes over (the
# drivers of the nets it reads, the flops whose pins it drives) and of its new neighbours, iterated. The clock,
# reset and scan enable nets reach the whole block and are left out.
proc eco_seed {added skipped_nets} {
    set names [dict create]
    foreach inst $added {
        dict set names [$inst getName] $inst
    }
    set anchors [dict create]
    set neighbours [dict create]
    foreach inst $added {
        set name [$inst getName]
        dict set anchors $name {}
        dict set neighbours $name {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $skipped_nets} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[dict exists $names [$other_inst getName]]} {
                    dict lappend neighbours $name [$other_inst getName]
                } elseif {[$iterm isInputSignal] ? [$other isOutputSignal] : 1} {
                    dict lappend anchors $name [eco_center $other_inst]
                }
            }
        }
    }
    set all {}
    dict for {name points} $anchors {
        lappend all {*}$points
    }
    set middle [list [expr {[::tcl::mathop::+ {*}[lmap point $all { lindex $point 0 }]] / [llength $all]}]         [expr {[::tcl::mathop::+ {*}[lmap point $all { lindex $point 1 }]] / [llength $all]}]]
    set position [dict create]
    foreach inst $added {
        dict set position [$inst getName] $middle
    }
    for {set round 0} {$round < 40} {incr round} {
        set next [dict create]
        dict for {name inst} $names {
            set points [dict get $anchors $name]
            foreach other [dict get $neighbours $name] {
                lappend points [dict get $position $other]
            }
            if {[llength $points] == 0} {
                dict set next $name [dict get $position $name]
                continue
            }
            dict set next $name [list [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]                 [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        }
        set position $next
    }
    dict for {name inst} $names {
        lassign [dict get $position $name] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
}

# The flow's scan chain report (ECO_BASE/reports/scan_chains.txt) written anew: the chain that runs through FLOP,
# found by following the scan path through buffers and inverters to its last flop, is ADDED flops longer; its
# ends stay.
proc eco_next_scan_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return $inst
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                lappend queue [eco_pin_net $inst Y]
            }
        }
    }
    return ""
}

proc eco_chain_report {flop added} {
    set inst $flop
    while 1 {
        set next [eco_next_scan_flop [eco_pin_net $inst QN]]
        if {$next eq ""} break
        set inst $next
    }
    set last [$inst getName]
    set source [open $::env(ECO_BASE)/reports/scan_chains.txt]
    set lines [split [string trim [read $source]] "\n"]
    close $source
    set report [open $::report_dir/scan_chains.txt w]
    set grown ""
    foreach line $lines {
        lassign [split $line " "] word chain domain length first end
        if {$end eq $last} {
            set line "chain $chain $domain [expr {$length + $added}] $first $end"
            set grown $chain
        }
        puts $report $line
    }
    close $report
    if {$grown eq ""} {
        error "eco: no chain of the scan chain report ends at $last"
    }
    return $grown
}
