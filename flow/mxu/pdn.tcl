# Top power grid

source $::env(MXU_FLOORPLAN_TCL)

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9

proc straps {layer} {
    lassign $::floorplan(mesh,$layer) width spacing pitch offset
    add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Rails of the cell rows, carried up on M5 straps in the control region and the channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
straps M5

# M6 and M7 straps cross the whole die and take the tiles' M5 straps from above.
# A spine or the middle channel that the regular pitch leaves without a strap of
# one net gets one of its own, since its rows reach the grid through nothing else.
straps M6
lassign $::floorplan(mesh,M6) width spacing pitch
foreach {net center} $::floorplan(channel_straps) {
    add_pdn_stripe -grid top -layer M6 -width $width -pitch $pitch -offset $center -number_of_straps 1 -nets $net
}
straps M7

# Mesh on M8 and M9 under the bumps
straps M8
straps M9

# Vias. The cut pitches on V6, V7 and V8 keep the arrays within the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: their M5 supply straps meet the M6 straps above them
define_pdn_grid -macro -cells $::floorplan(block) -name tiles -voltage_domains CORE \
    -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}
