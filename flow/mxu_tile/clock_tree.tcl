# Tile clock tree settings

# Estimate clock wires on M5, where the tree is routed; the platform's clock
# figure of 51 ohm/um is well above M5's 19 and overstates the insertion delay
set_wire_rc -clock -layer M5

# Fix the spares in place
source $::env(FLOW_COMMON)/spares_lock.tcl
