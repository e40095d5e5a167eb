# Register and macro clock pins: the sinks of a tree.
proc clock_is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} { return 1 }
    return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]}]
}

# Nets of the clock networks from each clock port, through buffers, inverters and clock gates.
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set seen [dict create]
    set queue {}
    foreach port {clk_smp clk_reg} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [clock_is_sink $iterm]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|ICG|CKINV)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
            }
        }
    }
    dict values $seen
}

# Trunk nets: those that drive a buffer, inverter or clock gate of the tree, from the root down to the
# level above the leaf buffers. The nets of the leaf buffers drive register and macro pins alone.
proc clock_trunk_nets {} {
    set trunk {}
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![clock_is_sink $iterm]} {
                lappend trunk $net
                break
            }
        }
    }
    return $trunk
}

