# Fabric bus band

# Keep M7 over the tile rows of the corridor to the fabric bus: every M7
# track there that is not a bus bit's own gets a thin blockage along its
# center line across each tile row. Any other wire on such a track would
# overlap it, while the bus's own wires keep more than the line-end spacing
# from it. Blockages as wide as the spaces between the bus tracks broke the
# line-end rule at every bus wire's end. The spines and the middle channel
# stay open, so that a bit can step over to its own track beside its port
# buffer or its register, and so do the last 5 um before the north and south
# edges, where bits that came on each other's tracks swap back to their pins.
# With the blockages across the spines and up to the edges, such bits could
# only leave the corridor and come back along the die's edge on M6, where
# their detours met.
source $::env(MXU_FLOORPLAN_TCL)
set block [ord::get_db_block]
set units [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer M7]
set strip [expr {[$layer getWidth] / 4}]

lassign $::floorplan(corridor) low high
lassign $::floorplan(middle) middle_low middle_high
lassign $::floorplan(spine,a) spine_a_low spine_a_high
lassign $::floorplan(spine,b) spine_b_low spine_b_high
set edge_room 5.0
lassign $::floorplan(die) die_x0 die_y0 die_x1 die_y1
set low [expr {round($low * $units)}]
set high [expr {round($high * $units)}]

# Drop the blockages that an earlier run of this script left
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] >= $low && [$box xMax] <= $high} {
        odb::dbObstruction_destroy $obstruction
    }
}

set bus_tracks {}
foreach port [$block getBTerms] {
    if {[string match fab_* [$port getName]]} {
        set box [[lindex [$port getBPins] 0] getBBox]
        dict set bus_tracks [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}

set grid [$block findTrackGrid $layer]
set count 0
foreach x [$grid getGridX] {
    if {$x < $low || $x > $high || [dict exists $bus_tracks $x]} {
        continue
    }
    foreach {y0 y1} [list [expr {$die_y0 + $edge_room}] $spine_a_low $spine_a_high $middle_low \
                         $middle_high $spine_b_low $spine_b_high [expr {$die_y1 - $edge_room}]] {
        odb::dbObstruction_create $block $layer [expr {$x - $strip / 2}] [expr {round($y0 * $units)}] \
            [expr {$x + $strip / 2}] [expr {round($y1 * $units)}]
    }
    incr count
}
puts "bus band: [dict size $bus_tracks] bus tracks, $count other M7 tracks blocked"
