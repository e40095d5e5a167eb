# SCAN ENABLE TREE
# scan_en is held by case analysis in both modes, so the repairs leave the nets behind its first
# buffers alone, while sign-off still holds their slew to the limit (an INVx1 drove 107 um and missed
# it by 62 ps). Every buffer or inverter of its tree whose net spans over 30 um, drives over 16 pins
# or drives two or more cells of size 8 takes the size 8 of its kind and threshold. The tree is taken
# from its leaves up, so that each cell sees the sizes of its loads. The repairs also split its nets
# with buffers of their own sizing (a BUFx2 drove 26 pins over 90 um and missed the limit by 36 ps),
# so the sizing is run again after each repair. The caller legalizes the placement.
proc size_scan_enable_tree {} {
    set block [ord::get_db_block]
    set tree {}
    set queue [list [[$block findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} continue
            lappend tree $inst
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
    set resized 0
    foreach inst [lreverse $tree] {
        regexp {^(BUF|INV)x[0-9a-z]+_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> kind vt
        set out [[$inst findITerm Y] getNet]
        set box [$out getTermBBox]
        set strong_loads 0
        foreach load [$out getITerms] {
            if {[$load isInputSignal] && [regexp {^(BUF|INV)x(8|1[0-9]|24)} [[[$load getInst] getMaster] getName]]} { incr strong_loads }
        }
        if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] > 30 || [llength [$out getITerms]] > 17 || $strong_loads >= 2} {
            if {[[$inst getMaster] getName] ne "${kind}x8_$vt"} {
                $inst swapMaster [[ord::get_db] findMaster ${kind}x8_$vt]
                incr resized
            }
        }
    }
    return [list $resized [llength $tree]]
}
