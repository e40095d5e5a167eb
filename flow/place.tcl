set block [ord::get_db_block]

# PADDING
set_placement_padding -masters $rules_padding_masters -left $rules_padding_sites -right $rules_padding_sites

# BEAM TILES
# Each beam's tile keeps to its own horizontal stripe of the array between the fold and power macros,
# beam 0 at the south. Other cells may share the stripes.
set array_llx 0
set array_urx [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
        set array_llx [expr {max($array_llx, [$box xMax] + [$halo xMax])}]
    } else {
        set array_urx [expr {min($array_urx, [$box xMin] - [$halo xMin])}]
    }
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stripe_rows [expr {[$core dy] / $row_height / 8}]
set beams 0
for {set beam 0} {$beam < 8} {incr beam} {
    set members {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_beam\\?\[([0-9]+)\\?\]\.} [$inst getName] -> index] && $index == $beam} {
            lappend members $inst
        }
    }
    if {![llength $members]} continue
    set region [odb::dbRegion_create $block beam$beam]
    $region setRegionType INCLUSIVE
    set lly [expr {[$core yMin] + $beam * $stripe_rows * $row_height}]
    set ury [expr {$beam == 7 ? [$core yMax] : $lly + $stripe_rows * $row_height}]
    odb::dbBox_create $region $array_llx $lly $array_urx $ury
    set group [odb::dbGroup_create $region beam$beam]
    foreach inst $members {
        $group addInst $inst
    }
    incr beams
}
puts "place: $beams beam tiles held to their stripes"

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(FLOW_PLACE_DENSITY)
