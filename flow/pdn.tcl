# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are minimum-width wires on the two free tracks of one group of three, VSS then VDD,
# and repeat every 28 groups; wider M7 would need spacing that the reserved tracks do not leave.
# The offset counts from the core's edge to the first strap's centre.
set core_llx [[[ord::get_db_block] getCoreArea] xMin]
set m7_step [expr {$rules_reserved_pitch * $rules_reserved_modulus}]
set m7_first [expr {$rules_reserved_offset + $rules_reserved_pitch}]
while {[ord::microns_to_dbu $m7_first] < $core_llx + [ord::microns_to_dbu 1.0]} {
    set m7_first [expr {$m7_first + $m7_step}]
}
set m7_offset [expr {$m7_first - [ord::dbu_to_microns $core_llx]}]
# They run the die's full height, so that no strap end stands beside its neighbour's side.
add_pdn_stripe -grid core -layer M7 -width $rules_reserved_width -spacing [expr {$rules_reserved_pitch - $rules_reserved_width}] \
    -pitch [expr {28 * $m7_step}] -offset $m7_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches that keep V6 and V8 spacing legal; the default arrays break it.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros' supply pins run on M4 and meet the core's M5 straps.
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# RESERVED TRACKS
# Taken out after the grid is built: the grid generator moves straps off the tracks to clear blockages.
rules_reserve_tracks
