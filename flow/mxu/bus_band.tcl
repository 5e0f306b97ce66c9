# Fabric bus band

# Keep M7 over the corridor to the fabric bus: block it between the bus's own
# tracks from the south edge to the middle channel and from there to the north
# edge, so that broadcast and control wires take other layers there. The middle
# channel stays open for the wires down to the fabric registers.
source $::env(MXU_FLOORPLAN_TCL)
set block [ord::get_db_block]
set units [$block getDefUnits]
set layer [[ord::get_db_tech] findLayer M7]
set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

set tracks {}
foreach port [$block getBTerms] {
    if {[string match fab_in* [$port getName]]} {
        set box [[lindex [$port getBPins] 0] getBBox]
        lappend tracks [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set tracks [lsort -integer $tracks]
lassign $::floorplan(corridor) low high
lassign $::floorplan(middle) middle_low middle_high
lassign $::floorplan(die) die_x0 die_y0 die_x1 die_y1
set edges [list [expr {round($low * $units)}] {*}$tracks [expr {round($high * $units)}]]

set count 0
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set x0 [expr {$left + ($left == [lindex $edges 0] ? 0 : $clearance)}]
    set x1 [expr {$right - ($right == [lindex $edges end] ? 0 : $clearance)}]
    if {$x1 <= $x0} {
        continue
    }
    foreach {y0 y1} [list $die_y0 $middle_low $middle_high $die_y1] {
        odb::dbObstruction_create $block $layer $x0 [expr {round($y0 * $units)}] $x1 [expr {round($y1 * $units)}]
        incr count
    }
}
puts "bus band: [llength $tracks] bus tracks, $count M7 blockages between them"
