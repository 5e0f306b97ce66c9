# Wire estimates of the top

# Keep the kit's layer values. The top's data crosses the die on M4 to M7,
# and over a tile only M6 and M7 are free, so signal wires are estimated on
# the M4 and M5 pair rather than the kit's mix of the lower layers.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
