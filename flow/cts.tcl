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

# MACRO CLOCK PINS
# The memories' clock pins leave their net while the tree is built, because the builder would give them
# their own early tree. They are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# TREE
# One tree for each clock from its port: clk_smp from the west pin over the whole core, clk_reg from the
# north pin to the register port. SLVT buffers, since insertion must stay under 350 ps at the slow corner,
# and no non-default rule; the trunks get their layers at routing. The layout tool's own options come
# from FLOW_CTS_OPTIONS: a skew bound of half the 80 ps target, which leaves the rest to routing and
# repair, and the slew aim.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -apply_ndr none {*}$::env(FLOW_CTS_OPTIONS)

# Each memory gets a buffer of its own beside its clock pin, fed by a net of the tree near it. A shared
# leaf net would be slowed by the memories' 25 fF clock pins, and a buffer of the leaf's own size by one
# such pin, so the buffer is a strong one. The nets tried are the output and the input of each leaf
# buffer, and the one that brings the memory pin closest to the mean arrival of the registers is kept,
# with each um beyond 40 um counted as a ps. The buffer's own delay is then counted, which a choice by
# the leaf's arrival alone left out, so that the memories came late. A west fold memory with only early
# leaves within 40 um would otherwise come 62 ps early. The search goes through the tree's buffers, not
# through clock gates, so the memory keeps its own clock.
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

set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]

proc late_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_buffers [dict create]
set mean_arrival [dict create]
foreach entry $macro_clock_pins {
    set old_net [lindex $entry 1]
    if {[dict exists $leaf_buffers $old_net]} continue
    set leaves [leaf_buffers_below $old_net]
    dict set leaf_buffers $old_net $leaves
    set total 0.0
    set count 0
    foreach leaf $leaves {
        foreach load [[[$leaf findITerm Y] getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set total [expr {$total + [late_arrival $load]}]
            incr count
        }
    }
    dict set mean_arrival $old_net [expr {$total / $count}]
}

set index 0
foreach entry $macro_clock_pins {
    lassign $entry iterm old_net
    lassign [$iterm getAvgXY] found pin_x pin_y
    set target [dict get $mean_arrival $old_net]
    set name clkbuf_macro_$index
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set candidates [dict create]
    foreach leaf [dict get $leaf_buffers $old_net] {
        lassign [[$leaf findITerm Y] getAvgXY] found x y
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        foreach pin {A Y} {
            set candidate [[$leaf findITerm $pin] getNet]
            if {![dict exists $candidates $candidate] || [dict get $candidates $candidate] > $distance} {
                dict set candidates $candidate $distance
            }
        }
    }
    # Beyond 40 um each um costs as much as a ps of arrival.
    set best NULL
    set best_cost inf
    dict for {candidate distance} $candidates {
        [$buffer findITerm A] connect $candidate
        estimate_parasitics -placement
        set arrival [late_arrival $iterm]
        set cost [expr {abs($arrival - $target) + max(0.0, $distance - 40.0)}]
        if {$cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    puts [format "cts: %s/%s on %s, fed by %s, arrives at %.1f ps against a mean of %.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$best getName] [late_arrival $iterm] $target]
    incr index
}
global_connect
detailed_placement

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
