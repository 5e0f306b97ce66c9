# Tile floorplan hook

# Place the pins on the south edge in the order that the floorplan script chose
source $::env(TILE_FLOORPLAN_TCL)
source $::env(FLOW_COMMON)/pins.tcl
foreach group $tile_pin_groups {
    lassign $group name start ports
    place_pin_row $ports $start $tile_pin_pitch south M3
}

# Swap the flops for scan flops
source $::env(FLOW_COMMON)/scan_swap.tcl
