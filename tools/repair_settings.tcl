# Repair settings of the top

# Sourced by the top's placement, clock tree, global route and routed repair
# steps after they read the constraints.
#
# laypnr's placement and repairs by default foretell crosstalk on long wires
# and in the nets over the tiles, and buffer and size for it, which
# sign-off, timing on the kit's tables alone, does not count: at the top
# that put 12,177 buffers into the buses between the control region and the
# tile columns, 9.2 mW of the top's own 23.2 mW at TT. set_signoff_aim
# -placed has the steps time as sign-off does, by the tables alone (no
# coupling factor, no share factor on data, port delays fixed in time).
set_signoff_aim -placed

# On global routes, where the wires are known, the slack that a path has
# beyond its target goes to area and power (set_opt_config -spend_slack 1):
# the setup repair had sized up 8,703 cells while the clock was met by 32 ps.
# A step sets ::spend_slack to 1 for that. Spent on the placement's
# estimates, which came out some 30% light on the long nets, it left a load
# bus net one weak inverter for its last 300 um, 1,290 ps short on the
# global routes.
set_opt_config -spend_slack [expr {[info exists ::spend_slack] && $::spend_slack ? 1 : 0}]
