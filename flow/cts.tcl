set block [ord::get_db_block]

# BEAM STRIPES
# The stripes' regions admit only their own tiles' cells, so clock and repair buffers would pile up
# at the array's west edge, 100 um from their registers. Global placement has used them; they go now.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which synthesis left out. They are kept from the
# repairs, which would remove or resize them.
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
buffer_ports
set port_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { lappend port_buffers [$inst getName] }
}
set_dont_touch [get_cells $port_buffers]
puts "cts: [llength $port_buffers] port buffers"

# CLOCK WIRE ESTIMATE
# The platform's clock wire value is about 51 ohm/um; the tree's wires are mostly upper metal, nearer M5's 19.
set_wire_rc -clock -layer M5

# MACRO CLOCK GATES
# Each memory is clocked through a gate of its own. The gate's clock input leaves its net while the tree is
# built, because the builder would give the memories their own early tree, and is hung on the register tree
# afterwards. A memory pin that no gate drives stops the stage.
proc clock_gate_driving {iterm} {
    foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    }
    return NULL
}

set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            set gate [clock_gate_driving $iterm]
            if {$gate eq "NULL"} {
                puts "cts: ERROR [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
                exit 1
            }
            set gate_clock [$gate findITerm CLK]
            lappend macro_clock_pins [list $iterm $gate_clock [$gate_clock getNet]]
            $gate_clock disconnect
        }
    }
}
puts "cts: [llength $macro_clock_pins] memory clock gates taken off the tree"

# TREE
# One tree for each clock from its port: clk_smp from the west pin over the whole core, clk_reg from the
# north pin to the register port. SLVT buffers, since insertion must stay under 350 ps at the slow corner,
# and no non-default rule; the trunks get their layers at routing. The layout tool's own options come
# from FLOW_CTS_OPTIONS: a skew bound of half the 80 ps target, which leaves the rest to routing and
# repair, and the slew aim.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -apply_ndr none {*}$::env(FLOW_CTS_OPTIONS)

# Each memory pin gets a strong buffer of its own behind its gate, since the x1 gate alone would give about
# 290 ps of edge into the 25 fF pin at SS. Gate and buffer stand beside the pin. The gate's clock input is
# then fed by a net of the tree near it: a shared leaf net would be slowed by the memories' pins. The nets
# tried are the output and the input of each leaf buffer, and the one that brings the memory pin closest to
# the mean arrival of the registers is kept, with each um beyond 40 um counted as a ps. The gate's and the
# buffer's delays are counted, since the arrival is judged at the memory pin. The search goes through the
# tree's buffers, not through clock gates, so the memory keeps its own clock.
proc leaf_buffers_below {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set below [[$inst findITerm Y] getNet]
            set more 0
            foreach load [$below getITerms] {
                if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} { set more 1 }
            }
            if {$more} { lappend queue $below } else { lappend leaves $inst }
        }
    }
    return $leaves
}

proc tree_nets_below {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set below [[$inst findITerm Y] getNet]
            lappend nets $below
            lappend queue $below
        }
    }
    return $nets
}

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc late_arrival {iterm} {
    get_property [pin_of $iterm] arrival_max_rise
}

proc late_slew {iterm} {
    get_property [pin_of $iterm] slew_max_rise
}

proc latest_load_arrival {net skip} {
    set latest 0.0
    foreach load [$net getITerms] {
        if {![$load isInputSignal] || $load eq $skip} continue
        set latest [expr {max($latest, [late_arrival $load])}]
    }
    return $latest
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_buffers [dict create]
set tree_nets [dict create]
set mean_arrival [dict create]
foreach entry $macro_clock_pins {
    set old_net [lindex $entry 2]
    if {[dict exists $leaf_buffers $old_net]} continue
    set leaves [leaf_buffers_below $old_net]
    dict set leaf_buffers $old_net $leaves
    dict set tree_nets $old_net [tree_nets_below $old_net]
    set total 0.0
    set count 0
    foreach leaf $leaves {
        foreach load [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set total [expr {$total + [late_arrival $load]}]
            incr count
        }
    }
    if {!$count} {
        puts "cts: ERROR no register below [$old_net getName] to take a mean arrival from"
        exit 1
    }
    dict set mean_arrival $old_net [expr {$total / $count}]
}

set index 0
set gated_nets [dict create]
foreach entry $macro_clock_pins {
    lassign $entry iterm gate_clock old_net
    set gate [$gate_clock getInst]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set target [dict get $mean_arrival $old_net]
    set name clkbuf_macro_$index
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
    set gated_net [$iterm getNet]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    [$buffer findITerm A] connect $gated_net

    # Every net of the tree is tried, at its pin nearest the memory pin, since the gate's delay calls for a
    # net above the leaf level. A net feeds one memory gate at most: seven fold gates on one net gave it a
    # 46 ps edge at SS once routed, and made its registers the latest sinks, 30 ps after the rest.
    set candidates [dict create]
    foreach candidate [dict get $tree_nets $old_net] {
        if {[dict exists $gated_nets $candidate] && [dict get $gated_nets $candidate] >= 2} continue
        set distance inf
        foreach tap [$candidate getITerms] {
            lassign [$tap getAvgXY] found x y
            set distance [expr {min($distance, [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
        }
        dict set candidates $candidate $distance
    }
    # Beyond 40 um each um costs as much as a ps of arrival. The gate's wire also slows the net's own loads,
    # and each ps it adds to their latest arrival counts too.
    estimate_parasitics -placement
    set latest_before [dict create]
    dict for {candidate distance} $candidates {
        dict set latest_before $candidate [latest_load_arrival $candidate NULL]
    }
    set best NULL
    set best_cost inf
    dict for {candidate distance} $candidates {
        $gate_clock connect $candidate
        estimate_parasitics -placement
        set arrival [late_arrival $iterm]
        set slowed [expr {max(0.0, [latest_load_arrival $candidate $gate_clock] - [dict get $latest_before $candidate])}]
        set cost [expr {abs($arrival - $target) + max(0.0, $distance - 40.0) + $slowed}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
            set best_distance $distance
            set best_slowed $slowed
        }
        $gate_clock disconnect
    }
    $gate_clock connect $best
    dict incr gated_nets $best
    estimate_parasitics -placement
    puts [format "cts: %s/%s behind %s and %s, fed by %s at %.1f um (its loads %.1f ps later): gate at %.1f ps, pin at %.1f ps (edge %.1f ps) against a mean of %.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$gate getName] $name [$best getName] $best_distance \
        $best_slowed [late_arrival $gate_clock] [late_arrival $iterm] [late_slew $iterm] $target]
    incr index
}
global_connect
detailed_placement

# SPARE FLOPS
# The tree builder has taken the spare flops' clocks as sinks of the ungated clk_smp tree; from here on they
# are kept from repair, like the rest of each spare cluster.
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flops kept from repair"

# TIMING AFTER THE TREE
# The port delays count from the tree's mean arrival, so the constraints are read again with the
# clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -corner slow -digits 1 > $report_dir/cts_latency.txt
report_clock_skew -corner slow -digits 1 > $report_dir/cts_skew.txt

# REPAIR
# Setup at the slow corner with 40 ps in hand, then hold at both corners with 15 ps in hand, since the
# memories' inputs need about 50 ps and routed wires move hold by a few ps. Legalizing the repaired
# cells costs setup, so setup is repaired once more on the legal placement. The setup margin grows to
# 70 ps on the routed estimate and on extracted wires: a repair to 10 ps left the routed block at
# +41.4 ps where the target is near +80 ps at sign-off.
repair_timing -setup -setup_margin 40
repair_timing -hold -hold_margin 15
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 40
detailed_placement

# TRUNK PIN ACCESS
# The trunk reaches its pins from M6 and M7. A pin under the middle of a pair of M6 supply straps lies more
# than the rules report's 0.5 um pin access from a free M6 track, which no routing mends: the register file's
# CFAR_SCALE gate once kept a 0.524 um segment on M5 through three rounds of routing. Such a cell moves two
# rows, which keeps its orientation, out from under the pair.
proc m6_strap_bands {} {
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                lappend spans [list [$box yMin] [$box yMax]]
            }
        }
    }
    set bands {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $bands] && $low <= [lindex $bands end 1] + [ord::microns_to_dbu 0.1]} {
            lset bands end 1 [expr {max([lindex $bands end 1], $high)}]
        } else {
            lappend bands [list $low $high]
        }
    }
    return $bands
}

set strap_bands [m6_strap_bands]
if {![llength $strap_bands]} {
    puts "cts: ERROR no M6 supply strap found"
    exit 1
}
set access_depth [ord::microns_to_dbu 0.25]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved [dict create]
foreach net [clock_trunk_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $moved [$inst getName]]} continue
        lassign [$iterm getAvgXY] found x y
        foreach band $strap_bands {
            lassign $band low high
            if {$y - $low > $access_depth && $high - $y > $access_depth} {
                set step [expr {$y - $low < $high - $y ? -2 * $row_height : 2 * $row_height}]
                lassign [$inst getLocation] inst_x inst_y
                $inst setLocation $inst_x [expr {$inst_y + $step}]
                dict set moved [$inst getName] [$net getName]
                puts [format "cts: %s moved %.3f um, its pin on %s lay under M6 straps from %.3f to %.3f um" \
                    [$inst getName] [ord::dbu_to_microns $step] [$net getName] [ord::dbu_to_microns $low] \
                    [ord::dbu_to_microns $high]]
                break
            }
        }
    }
}
puts "cts: [dict size $moved] trunk cells moved out from under M6 straps"
detailed_placement
