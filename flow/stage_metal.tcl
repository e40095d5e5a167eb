# Release 1.5 in metal alone on the release 1.4 routed database (METAL_BASE/final.odb): spare cells are joined
# by the rows of flow/metal_change.tcl and the flag's spare flop joins the nearest clk_smp chain. No cell is
# placed, sized or added, and no tree, repair or fill step runs.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/metal_change.tcl

read_db $::env(METAL_BASE)/final.odb
set block [ord::get_db_block]

# START STATE
set start_trunks [lsort [lmap net [clock_trunk_nets] { $net getName }]]
set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match metal_* $name]} {
        error "metal: no net $name in the start database"
    }
    return [odb::dbNet_create $::block $name]
}

proc iterm_of {instance pin} {
    set inst [$::block findInst $instance]
    if {$inst eq "NULL"} {
        error "metal: no instance $instance in the start database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: $instance has no pin $pin"
    }
    return $iterm
}

# A spare still as the floorplan left it: every signal input on its cluster's tie net and the output open.
proc spare_is_free {inst} {
    regexp {^(spare_c\d+_r\d+)_} [$inst getName] -> cluster
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "${cluster}_lo"} {
                return 0
            }
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# NETLIST EDIT
set spares {}
foreach {instance pin name note} [concat $metal_rows {*}[lmap cell $metal_scan_delay { list $cell A - - }]] {
    if {[string match spare_* $instance] && $instance ni $spares} {
        if {![spare_is_free [$block findInst $instance]]} {
            error "metal: spare $instance is not free in the start database"
        }
        lappend spares $instance
    }
}
# The spares and their tie nets are do-not-touch from the floorplan on; the change lifts that for what it takes
# and sets it again once the edit is made.
set untouched {}
foreach instance $spares {
    set inst [$block findInst $instance]
    regexp {^(spare_c\d+_r\d+)_} $instance -> cluster
    lappend untouched $inst [$block findNet ${cluster}_lo]
}
foreach object $untouched {
    $object setDoNotTouch 0
}
foreach {instance pin name note} $metal_rows {
    set iterm [iterm_of $instance $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect [net_of $name]
}
puts "metal: [expr {[llength $metal_rows] / 4}] pins joined, [llength $spares] spares taken"

# SCAN
# The flag's flop goes between two flops of the nearest clk_smp chain: its scan input takes the net that fed
# the next flop's, and the next flop's takes the flag's QN. Chains run through buffers and inverters only.
proc next_on_chain {net depth} {
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
            return [list port $chain]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    if {$depth < 8} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set found [next_on_chain [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
                if {[llength $found]} {
                    return $found
                }
            }
        }
    }
    return {}
}

proc chain_of {flop} {
    for {set seen 0} {$seen < 5000} {incr seen} {
        set found [next_on_chain [[$flop findITerm QN] getNet] 0]
        if {![llength $found]} {
            return -1
        }
        lassign $found kind what
        if {$kind eq "port"} {
            return $what
        }
        set flop $what
    }
    return -1
}

set report_lines {}
set chain_domains [dict create]
set chain_file [open $::env(METAL_BASE)/reports/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> index domain length]} {
        dict set chain_domains $index $domain
    }
    lappend report_lines $line
}
close $chain_file

set flop [$block findInst $metal_flop]
lassign [$flop getLocation] flop_x flop_y
set hops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    set feed [$si getNet]
    if {$feed eq "NULL" || [llength [$feed getBTerms]]} continue
    lassign [$inst getLocation] x y
    lappend hops [list [expr {abs($x - $flop_x) + abs($y - $flop_y)}] [$inst getName]]
}
set hop ""
foreach candidate [lsort -integer -index 0 $hops] {
    set next [$block findInst [lindex $candidate 1]]
    set chain [chain_of $next]
    if {$chain >= 0 && [dict get $chain_domains $chain] eq "clk_smp"} {
        set hop $next
        break
    }
}
if {$hop eq ""} {
    error "metal: no clk_smp chain flop found for $metal_flop"
}
set feed [[$hop findITerm SI] getNet]
set driver [lindex [lmap iterm [$feed getITerms] { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0]
set before [$driver getInst]
while {![string match SDFH* [[$before getMaster] getName]]} {
    set before [[[$before findITerm A] getNet] getITerms]
    set before [[lindex [lmap iterm $before { if {[$iterm isOutputSignal]} { set iterm } else { continue } }] 0] getInst]
}
foreach {pin net} [list SI $feed SE [[$hop findITerm SE] getNet]] {
    set iterm [$flop findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
set hop_net [net_of metal_smp_gap_n]
set stage 0
foreach cell $metal_scan_delay {
    set inst [$block findInst $cell]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $hop_net
    set hop_net [net_of metal_scan_hop[incr stage]]
    [$inst findITerm Y] connect $hop_net
}
set iterm [$hop findITerm SI]
$iterm disconnect
$iterm connect $hop_net
puts "metal: $metal_flop on chain $chain after [$before getName], ahead of [$hop getName]"
foreach object $untouched {
    $object setDoNotTouch 1
}

# The change's chain report: the flow's with the grown chain one flop longer, and the spare flop listed.
set chain_report [open $report_dir/scan_chains.txt w]
foreach line $report_lines {
    if {[regexp "^chain $chain (\\S+) (\\d+) (.*)$" $line -> domain length rest]} {
        set line "chain $chain $domain [expr {$length + 1}] $rest"
    }
    if {$line ne ""} {
        puts $chain_report $line
    }
}
puts $chain_report "spare_chained $metal_flop chain $chain after [$before getName]"
close $chain_report

# NETS WHOSE PINS CHANGED
set changed {}
set lost {}
foreach net [$block getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $start_pins $name]} continue
    if {$pins eq [dict get $start_pins $name]} continue
    lappend changed $name
    foreach pin [dict get $start_pins $name] {
        if {$pin ni $pins} {
            lappend lost $name
            break
        }
    }
}
set new_nets [lmap net [$block getNets] { if {[dict exists $start_pins [$net getName]]} { continue } else { $net getName } }]
set changed_trunks [lmap name $changed { if {$name in $start_trunks} { set name } else { continue } }]
puts "metal: [llength $new_nets] new nets; [llength $changed] nets changed pins, [llength $lost] of them lost pins;\
    trunk nets among them: $changed_trunks"
if {[llength $changed_trunks]} {
    error "metal: the change touches a clock trunk net"
}
set rewired [open $report_dir/metal_nets.txt w]
foreach name $new_nets {
    puts $rewired "new $name"
}
foreach name $changed {
    puts $rewired "[expr {$name in $lost ? "lost" : "gained"} ] $name"
}
close $rewired

# EDITED NETLIST
# Only the nets that lost a pin lose their wires, since a wire left on a pin that another net took would short
# the two. A net that only gained a pin keeps its wires and gets a branch. The router then sees every other net
# as fixed shapes (flow/metal_def.py hold), so that no unchanged wire moves.
foreach name $lost {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
write_def $build_dir/metal_edit.def

# FIGURES
set figures [open $report_dir/metal_edit_figures.txt w]
puts $figures "spares_taken [llength $spares]"
puts $figures "nets_new [llength $new_nets]"
puts $figures "nets_changed [llength $changed]"
puts $figures "nets_lost_pin [llength $lost]"
puts $figures "trunk_nets_changed [llength $changed_trunks]"
puts $figures "chain_grown $chain"
close $figures
set pins [open $report_dir/metal_path_pins.txt w]
foreach pin [list {u_regs.held_rdata[5]$_DFFE_PP_/D} {u_regs.held_rdata[8]$_DFFE_PP_/D} \
        {u_regs.held_rdata[9]$_DFFE_PP_/D} $metal_flop/D $metal_flop/SI [$hop getName]/SI] {
    puts $pins $pin
}
close $pins
