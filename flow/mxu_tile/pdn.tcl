# Tile power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the tile's supply pins; the top reaches them from above
define_pdn_grid -name tile -voltage_domains CORE -pins M5

# Rails on M1 and M2 along the rows
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M3 and M5 allow only certain wide widths, centred on a track. With the core
# 0.864 um in from the die, these offsets and pitches keep every strap on one.
add_pdn_stripe -grid tile -layer M3 -width 0.09 -spacing 0.27 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.288

# Vias from the rails up to both strap layers; a direct M3 to M5 stack has
# no legal via here and would leave the M5 straps unjoined
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M3}
add_pdn_connect -grid tile -layers {M2 M5}
