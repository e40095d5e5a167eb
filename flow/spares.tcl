# SPARE CELLS
# Clusters of spare cells for metal-only changes (the plan's section "Release 1.4"), placed FIXED once the
# floorplan, its taps and end cells, the pins and the power grid stand, and before global placement, so that
# placement, the tree, repair and fill work round them and no later stage moves them.
#
# Grid. Columns 463 sites (25.002 um) apart and rows 93 rows (25.11 um) apart, as many as the core needs to
# reach both edges, with the grid centred on the core: the first point lies as far inside the west (south)
# core edge as the last inside the east (north). A point is the centre of its cluster: the middle of its
# width, on the line between its two rows.
#
# Places. A cluster takes two adjacent rows over its whole width. It keeps off:
# - macros and their halos, and row pieces that were removed (no rows there);
# - taps and end cells (the free spans of each row leave them out);
# - the rows under the M6 supply-strap pairs, and two rows beyond each side of a pair, where the tree stage
#   moves trunk cells whose clock pin lies under a pair;
# - a band inside each edge's span of frozen signal pins, where the port registers go.
# A point whose own place is not free takes the free place nearest to it (Manhattan, centre to centre); no
# point in a halo, a removed row piece, a blocked row or a band is dropped. A point inside a macro itself, where
# no row can ever stand, has no cluster. The report gives each cluster's point, its place and how far it moved,
# and the points inside macros.
#
# Cells. Each cluster holds the table below, on LVT; the flops are the design's scan flop SDFHx1. Every
# logic input and the flops' D, SI and SE hang on the cluster's TIELO net; outputs, and the TIEHI's, are left
# open. The flops' clocks join clk_smp's port net, so the tree builder takes them as ordinary sinks of the
# ungated tree. Masters with padding keep one free site on each side inside the cluster, and the cells at
# the cluster's ends have none, so neighbours keep their own padding. The logic cells and the tie net are
# kept from repair (do-not-touch); the flops are left free for the tree builder, which must rewire their
# clocks, and are marked once the tree stands.
#
# FIXED is the DEF's word; the database calls the status FIRM.
#
# Names: spare_c<column>_r<row>_<kind><index>, the net spare_c<column>_r<row>_lo; column 0 is the west,
# row 0 the south.

set spare_pitch_sites 463
set spare_pitch_rows 93
set spare_port_band 10.0
set spare_strap_rows 2

# Cluster table: kind, master, count.
set spare_table {
    dff   SDFHx1_ASAP7_75t_L   2
    nand  NAND2x1_ASAP7_75t_L  3
    nor   NOR2x1_ASAP7_75t_L   3
    inv   INVx1_ASAP7_75t_L    3
    aoi   AOI22x1_ASAP7_75t_L  2
    oai   OAI22x1_ASAP7_75t_L  2
    xor   XOR2x1_ASAP7_75t_L   2
    buf   BUFx4_ASAP7_75t_L    1
    tielo TIELOx1_ASAP7_75t_L  1
    tiehi TIEHIx1_ASAP7_75t_L  1
}

# The two rows of a cluster, west to east: cell names (kind and index), or gaps of one site.
set spare_rows {
    {tielo0 xor0 - dff0 - - dff1 - xor1 buf0}
    {tiehi0 nand0 nand1 nand2 - aoi0 - - aoi1 - - oai0 - - oai1 - nor0 nor1 nor2 inv0 inv1 inv2}
}

proc spare_master {kind} {
    foreach {table_kind master count} $::spare_table {
        if {$table_kind eq $kind} { return $master }
    }
    error "spares: no master for $kind"
}

# Widths in dbu of each cluster row.
proc spare_row_width {cells site} {
    set width 0
    foreach cell $cells {
        if {$cell eq "-"} {
            incr width $site
        } else {
            regexp {^([a-z]+)[0-9]+$} $cell -> kind
            incr width [[[ord::get_db] findMaster [spare_master $kind]] getWidth]
        }
    }
    return $width
}

# Intersection of two sorted lists of {low high} spans.
proc spare_intersect {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} { lappend result [list $low $high] }
        }
    }
    return $result
}

# A sorted list of spans without the span {low high}.
proc spare_subtract {spans low high} {
    set result {}
    foreach span $spans {
        lassign $span a b
        if {$high <= $a || $low >= $b} {
            lappend result $span
            continue
        }
        if {$low > $a} { lappend result [list $a $low] }
        if {$high < $b} { lappend result [list $high $b] }
    }
    return $result
}

proc spare_place_clusters {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set pitch_x [expr {$::spare_pitch_sites * $site}]
    set pitch_y [expr {$::spare_pitch_rows * $row_height}]

    foreach {kind master count} $::spare_table {
        if {[$db findMaster $master] eq "NULL"} { error "spares: master $master not found" }
    }
    set width [expr {max([spare_row_width [lindex $::spare_rows 0] $site], [spare_row_width [lindex $::spare_rows 1] $site])}]

    # Free spans of each row, by its y: the row pieces less the cells already placed (taps and end cells).
    set spans [dict create]
    set orient [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
        dict set orient [$box yMin] [$row getOrient]
    }
    foreach y [dict keys $spans] {
        dict set spans $y [lsort -integer -index 0 [dict get $spans $y]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [expr {[$box yMin]}]} {$y < [$box yMax]} {incr y $row_height} {
            if {[dict exists $spans $y]} {
                dict set spans $y [spare_subtract [dict get $spans $y] [$box xMin] [$box xMax]]
            }
        }
    }

    # Rows under the M6 strap pairs and two beyond each side.
    set blocked [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                set low [expr {[$box yMin] - $::spare_strap_rows * $row_height}]
                set high [expr {[$box yMax] + $::spare_strap_rows * $row_height}]
                foreach y [dict keys $spans] {
                    if {$y < $high && $y + $row_height > $low} { dict set blocked $y 1 }
                }
            }
        }
    }
    if {![dict size $blocked]} { error "spares: no M6 supply strap found" }

    # The band inside each edge's span of pins.
    set band [ord::microns_to_dbu $::spare_port_band]
    set edges [dict create]
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box xMin] <= [$die xMin]} {
                    set edge west; set along [$box yMin]; set along_high [$box yMax]
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east; set along [$box yMin]; set along_high [$box yMax]
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south; set along [$box xMin]; set along_high [$box xMax]
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north; set along [$box xMin]; set along_high [$box xMax]
                } else {
                    error "spares: pin [$bterm getName] lies on no die edge"
                }
                if {[dict exists $edges $edge]} {
                    lassign [dict get $edges $edge] low high
                    dict set edges $edge [list [expr {min($low, $along)}] [expr {max($high, $along_high)}]]
                } else {
                    dict set edges $edge [list $along $along_high]
                }
            }
        }
    }
    set bands {}
    dict for {edge span} $edges {
        lassign $span low high
        switch $edge {
            west  { lappend bands [list west  [$core xMin] $low [expr {[$core xMin] + $band}] $high] }
            east  { lappend bands [list east  [expr {[$core xMax] - $band}] $low [$core xMax] $high] }
            south { lappend bands [list south $low [$core yMin] $high [expr {[$core yMin] + $band}]] }
            north { lappend bands [list north $low [expr {[$core yMax] - $band}] $high [$core yMax]] }
        }
    }

    # Grid points.
    set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
    set rows [expr {int(ceil(double([$core dy]) / $pitch_y))}]
    set x0 [expr {[$core xMin] + int(round(([$core dx] - ($columns - 1) * $pitch_x) / 2.0 / $site)) * $site}]
    set y0 [expr {[$core yMin] + int(round(([$core dy] - ($rows - 1) * $pitch_y) / 2.0 / $row_height)) * $row_height}]
    puts [format "spares: grid of %d columns from x = %.3f um and %d rows from y = %.3f um, %.3f by %.3f um apart; cluster %.3f um wide" \
        $columns [ord::dbu_to_microns $x0] $rows [ord::dbu_to_microns $y0] [ord::dbu_to_microns $pitch_x] \
        [ord::dbu_to_microns $pitch_y] [ord::dbu_to_microns $width]]

    set row_ys [lsort -integer [dict keys $spans]]
    set clusters {}
    set dropped {}
    set clk [[$block findBTerm clk_smp] getNet]
    if {$clk eq "NULL"} { error "spares: clk_smp has no net" }
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set px [expr {$x0 + $column * $pitch_x}]
            set py [expr {$y0 + $row * $pitch_y}]
            set in_macro {}
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} continue
                set box [$inst getBBox]
                if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} {
                    set in_macro [$inst getName]
                }
            }
            if {$in_macro ne ""} {
                lappend dropped [list spare_c${column}_r${row} $px $py $in_macro]
                continue
            }
            set best {}
            set best_cost inf
            foreach y $row_ys {
                set upper [expr {$y + $row_height}]
                if {![dict exists $spans $upper] || [dict exists $blocked $y] || [dict exists $blocked $upper]} continue
                set dy [expr {abs($upper - $py)}]
                if {$dy >= $best_cost} continue
                # The two rows' common free spans, less the bands that cross these rows; a cluster slides
                # along its span to clear a band.
                set free [spare_intersect [dict get $spans $y] [dict get $spans $upper]]
                foreach entry $bands {
                    lassign $entry edge bx0 by0 bx1 by1
                    if {$y < $by1 && $upper + $row_height > $by0} { set free [spare_subtract $free $bx0 $bx1] }
                }
                foreach span $free {
                    lassign $span low high
                    # Spans cut by a band need not start on a site: the cluster keeps to the row's sites.
                    set low [expr {[$core xMin] + int(ceil(double($low - [$core xMin]) / $site)) * $site}]
                    if {$high - $low < $width} continue
                    set x [expr {$px - $width / 2}]
                    set x [expr {$low + int(round(double($x - $low) / $site)) * $site}]
                    set x [expr {max($low, min($x, $low + (($high - $low - $width) / $site) * $site))}]
                    set cost [expr {abs($x + $width / 2 - $px) + $dy}]
                    if {$cost < $best_cost} {
                        set best [list $x $y]
                        set best_cost $cost
                    }
                }
            }
            if {![llength $best]} { error "spares: no free place for cluster c${column}_r${row}" }
            lassign $best x y
            # A span of the cluster's width plus one site on each side is taken from both rows.
            foreach ry [list $y [expr {$y + $row_height}]] {
                dict set spans $ry [spare_subtract [dict get $spans $ry] [expr {$x - $site}] [expr {$x + $width + $site}]]
            }
            set prefix spare_c${column}_r${row}
            set tie [odb::dbNet_create $block ${prefix}_lo]
            foreach cells $::spare_rows ry [list $y [expr {$y + $row_height}]] {
                set cx $x
                foreach cell $cells {
                    if {$cell eq "-"} {
                        incr cx $site
                        continue
                    }
                    regexp {^([a-z]+)[0-9]+$} $cell -> kind
                    set master [$db findMaster [spare_master $kind]]
                    set inst [odb::dbInst_create $block $master ${prefix}_$cell]
                    $inst setOrient [dict get $orient $ry]
                    $inst setLocation $cx $ry
                    $inst setPlacementStatus FIRM
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getSigType] in {POWER GROUND}} continue
                        if {[$mterm getIoType] eq "OUTPUT"} {
                            if {$kind eq "tielo"} { $iterm connect $tie }
                            continue
                        }
                        if {$kind eq "dff" && [$mterm getName] eq "CLK"} {
                            $iterm connect $clk
                        } else {
                            $iterm connect $tie
                        }
                    }
                    if {$kind ne "dff"} { $inst setDoNotTouch 1 }
                    incr cx [$master getWidth]
                }
            }
            $tie setDoNotTouch 1
            lappend clusters [list $prefix $px $py [expr {$x + $width / 2}] [expr {$y + $row_height}] $best_cost]
        }
    }
    global_connect

    set file [open $::report_dir/spares_floorplan.txt w]
    puts $file "# cluster point_x_um point_y_um centre_x_um centre_y_um moved_um"
    set moved 0
    foreach entry $clusters {
        lassign $entry name px py cx cy cost
        puts $file [format "%s %.3f %.3f %.3f %.3f %.3f" $name [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] \
            [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [ord::dbu_to_microns $cost]]
        if {$cost > 0} { incr moved }
    }
    foreach entry $dropped {
        lassign $entry name px py macro
        puts $file [format "%s %.3f %.3f inside %s" $name [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] $macro]
    }
    close $file
    set cells 0
    foreach {kind master count} $::spare_table { incr cells $count }
    puts "spares: [llength $clusters] clusters of $cells cells placed FIXED, $moved of them moved from their grid point; [llength $dropped] points inside macros"
}

spare_place_clusters
