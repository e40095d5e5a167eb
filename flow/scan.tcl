# First stages of the synchronisers; a chain must not end on one.
set scan_sync_patterns {*u_sync*.stage1* u_rst_smp.stage1* u_rst_reg.stage1*}

# Each flop becomes its scan twin (DFFHQNxN to SDFHxN, same drive and output). The twin has two more
# pins, so the flop is made anew under its own name and nets.
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_en [[$block findBTerm scan_en] getNet]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach inst $flops {
        set name [$inst getName]
        set twin [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "scan: $name has no scan twin $twin"
        }
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $scan_en
    }
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
    puts "scan: [llength $flops] flops swapped for their scan twins"
}

proc scan_is_sync_first {name} {
    foreach pattern $::scan_sync_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up one half of the stripe and down the other, so that both ends of the chain lie at the south edge.
proc scan_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order [lmap entry [concat $up $down] { lindex $entry 0 }]
    for {set moved 0} {$moved < [llength $order] && [scan_is_sync_first [[lindex $order end] getName]]} {incr moved} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    return $order
}

proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $iterm connect $net
    }
    return $net
}

# Joins the chain to its ports. A scan_out port that synthesis drove from a tie cell through a
# buffer keeps that buffer, which now takes the chain's last output.
proc scan_connect {order in_port out_port} {
    set block [ord::get_db_block]
    set in_net [[$block findBTerm $in_port] getNet]
    [[lindex $order 0] findITerm SI] connect $in_net
    for {set index 1} {$index < [llength $order]} {incr index} {
        [[lindex $order $index] findITerm SI] connect [scan_output_net [lindex $order $index-1]]
    }
    set last_net [scan_output_net [lindex $order end]]
    set bterm [$block findBTerm $out_port]
    set port_net [$bterm getNet]
    set driver NULL
    if {$port_net ne "NULL"} {
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
    }
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [[$driver getInst] findITerm A] connect $last_net
    } else {
        $bterm disconnect
        $bterm connect $last_net
    }
}

# Tie cells that drive the scan outputs before stitching, directly or through a buffer; spare ties are not
# among them.
proc scan_output_ties {} {
    set block [ord::get_db_block]
    set ties {}
    foreach bterm [$block getBTerms] {
        if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                set net [[$inst findITerm A] getNet]
                if {$net eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal]} { set inst [$driver getInst] }
                }
                set master [[$inst getMaster] getName]
            }
            if {[string match TIE* $master] && ![string match spare_* [$inst getName]]} { lappend ties $inst }
        }
    }
    return [lsort -unique $ties]
}

# Those of the tie cells TIES that now drive nothing.
proc scan_remove_idle_ties {ties} {
    set removed 0
    foreach inst $ties {
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                set busy 1
            }
        }
        if {!$busy} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Chains per clock domain: all scan ports but the last go to clk_smp, in stripes of equal flop
# counts from west to east, and the last port to clk_reg. The chains invert at every stage, since
# SDFH has only QN.
proc scan_stitch_chains {} {
    set block [ord::get_db_block]
    set chains [llength [get_ports scan_in*]]
    set smp_flops {}
    set reg_flops {}
    # Spare flops (spare_*) are left out of the chains: they stay on their tie net until a metal change.
    set spares 0
    foreach cell [all_registers -clock clk_smp -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend smp_flops [list $inst {*}[scan_center $inst]]
        }
    }
    foreach cell [all_registers -clock clk_reg -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match spare_* [$inst getName]]} {
            error "scan: spare flop [$inst getName] is clocked by clk_reg"
        }
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend reg_flops [list $inst {*}[scan_center $inst]]
        }
    }
    set total 0
    set spare_total 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} { incr spare_total } else { incr total }
    }
    if {$total != [llength $smp_flops] + [llength $reg_flops]} {
        error "scan: $total scan flops, of which [llength $smp_flops] on clk_smp and [llength $reg_flops] on clk_reg"
    }
    if {$spare_total != $spares} {
        error "scan: $spare_total spare flops, of which $spares on clk_smp"
    }
    set ties [scan_output_ties]

    set report [open $::report_dir/scan_chains.txt w]
    set smp_chains [expr {$chains - 1}]
    set by_x [lsort -integer -index 1 $smp_flops]
    set start 0
    for {set chain 0} {$chain < $smp_chains} {incr chain} {
        set end [expr {($chain + 1) * [llength $by_x] / $smp_chains}]
        set order [scan_order [lrange $by_x $start [expr {$end - 1}]]]
        scan_connect $order scan_in\[$chain\] scan_out\[$chain\]
        puts $report "chain $chain clk_smp [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
        set start $end
    }
    set order [scan_order $reg_flops]
    scan_connect $order scan_in\[$smp_chains\] scan_out\[$smp_chains\]
    puts $report "chain $smp_chains clk_reg [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts $report "spare_flops $spares"
    close $report
    puts "scan: $chains chains stitched, $spares spare flops left out, [scan_remove_idle_ties $ties] idle tie cells removed"
}
