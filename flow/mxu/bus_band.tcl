# Fabric bus band

# Keep M7 over the corridor to the fabric bus: every M7 track there that is
# not a bus bit's own gets a thin blockage along its center line, from the
# south edge to the middle channel and from there to the north edge. Any
# other wire on such a track would overlap it, while the bus's own wires keep
# more than the line-end spacing from it. Blockages as wide as the spaces
# between the bus tracks broke the line-end rule at every bus wire's end. The
# middle channel stays open for the wires down to the fabric registers.
source $::env(MXU_FLOORPLAN_TCL)
set block [ord::get_db_block]
set units [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer M7]
set strip [expr {[$layer getWidth] / 4}]

lassign $::floorplan(corridor) low high
lassign $::floorplan(middle) middle_low middle_high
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
    foreach {y0 y1} [list $die_y0 $middle_low $middle_high $die_y1] {
        odb::dbObstruction_create $block $layer [expr {$x - $strip / 2}] [expr {round($y0 * $units)}] \
            [expr {$x + $strip / 2}] [expr {round($y1 * $units)}]
    }
    incr count
}
puts "bus band: [dict size $bus_tracks] bus tracks, $count other M7 tracks blocked"
