# Clock regions of the top

# Each region gets one tap of the clock trunk: the control region west of
# the tile array, the middle channel west of the fabric corridor, the fabric
# stage in the corridor, and each spine beside a tile column. The scan
# stitch keeps its links within a region too.
if {![info exists ::floorplan(die)]} {
    source $::env(MXU_FLOORPLAN_TCL)
}

proc clock_region {x y} {
    lassign $::floorplan(tile,0) array_x
    lassign $::floorplan(middle) middle_low middle_high
    lassign $::floorplan(corridor) corridor_low corridor_high
    if {$x < $array_x} {
        return control
    }
    if {$y >= $middle_low && $y <= $middle_high} {
        return [expr {$x >= $corridor_low ? "fabric" : "middle"}]
    }
    set spine [expr {$y < $middle_low ? "a" : "b"}]
    set region spine_${spine}0
    for {set column 0} {$column < $::floorplan(lanes) / 4} {incr column} {
        lassign $::floorplan(tile,$column) left
        if {$x >= $left} {
            set region spine_$spine$column
        }
    }
    return $region
}
