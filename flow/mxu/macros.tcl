# Tile placement

source $::env(MXU_FLOORPLAN_TCL)
source $::env(MXU_FLOW)/lanes.tcl

# Place each tile at its lane's slot, mirrored where its pins face a spine from above
set lanes [tile_lanes $::floorplan(block)]
dict for {name lane} $lanes {
    lassign $::floorplan(tile,$lane) x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
if {[dict size $lanes] != $::floorplan(lanes)} {
    error "tile placement: [dict size $lanes] tiles placed, $::floorplan(lanes) expected"
}
puts "tile placement: [dict size $lanes] tiles placed"
