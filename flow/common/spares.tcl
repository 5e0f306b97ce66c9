# Spare cell clusters

set block [ord::get_db_block]
set units [$block getDefUnits]
set db [ord::get_db]
set pitch [expr {$::env(SPARE_PITCH) * $units}]
set cover [expr {$::env(SPARE_COVER) * $units}]

# Registers by clock region; the tile is one region
set use_regions [expr {[info exists ::env(SPARE_REGIONS)] && $::env(SPARE_REGIONS)}]
if {$use_regions} {
    source $::env(MXU_FLOW)/clock_regions.tcl
}
set registers {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set region core
    if {$use_regions} {
        set region [clock_region [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    dict lappend registers $region [list $x $y]
}
if {[dict size $registers] == 0} {
    error "spares: no registers"
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Cut each region's register box into equal cells no larger than the pitch,
# with a cluster at the centroid of the registers in each cell
set centers {}
foreach region [lsort [dict keys $registers]] {
    set points [dict get $registers $region]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x_low [tcl::mathfunc::min {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set columns [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - $x_low) / double($pitch))))}]
    set rows [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$ys] - $y_low) / double($pitch))))}]
    set width [expr {max(1.0, ([tcl::mathfunc::max {*}$xs] - $x_low) / double($columns))}]
    set height [expr {max(1.0, ([tcl::mathfunc::max {*}$ys] - $y_low) / double($rows))}]
    set cells {}
    foreach point $points {
        lassign $point x y
        set column [expr {min($columns - 1, int(($x - $x_low) / $width))}]
        set row [expr {min($rows - 1, int(($y - $y_low) / $height))}]
        dict lappend cells [format "%03d %03d" $row $column] $point
    }
    foreach cell [lsort [dict keys $cells]] {
        lappend centers [list $region {*}[centroid [dict get $cells $cell]]]
    }
}
set grid_clusters [llength $centers]

# Add a cluster for any register still beyond the cover distance, at the
# centroid of the uncovered registers near it
foreach region [lsort [dict keys $registers]] {
    set points [lsort -integer -index 1 [lsort -integer -index 0 [dict get $registers $region]]]
    set uncovered {}
    foreach point $points {
        set near 0
        foreach center $centers {
            if {[distance $point [lrange $center 1 2]] <= $cover} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend uncovered $point
        }
    }
    while {[llength $uncovered]} {
        set first [lindex $uncovered 0]
        set group [lmap point $uncovered {if {[distance $point $first] > $cover} continue; set point}]
        set center [centroid $group]
        lappend centers [list $region {*}$center]
        set uncovered [lmap point $uncovered {if {[distance $point $center] <= $cover} continue; set point}]
    }
}
puts "spares: [llength $centers] clusters ($grid_clusters by the grid) for [llength [concat {*}[dict values $registers]]] registers"

# Place each cluster's cells in a block about three microns wide around its
# center and tie their inputs low, clock pins too, so that no spare loads
# the clock tree. Outputs stay open. Detailed placement makes the block
# legal.
set block_width [expr {round(3.0 * $units)}]
set row_height [expr {round(0.27 * $units)}]
set site_width [expr {round(0.054 * $units)}]
set index 0
set spare_cells 0
set spare_area 0.0
foreach center $centers {
    lassign $center region center_x center_y
    set prefix [format "spare_c%02d" $index]
    incr index
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tielo]
    set low [odb::dbNet_create $block ${prefix}_lo]
    [$tie findITerm L] connect $low
    set members [list $tie]
    foreach {type cell count} $::env(SPARE_MIX) {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no cell $cell"
        }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${prefix}_${type}_$k]
            foreach iterm [$inst getITerms] {
                set pin [$iterm getMTerm]
                if {[$pin getSigType] in {POWER GROUND} || [$pin getIoType] ne "INPUT"} {
                    continue
                }
                $iterm connect $low
            }
            lappend members $inst
        }
    }
    set x [expr {$center_x - $block_width / 2}]
    set y [expr {$center_y - 2 * $row_height}]
    set row_start $x
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $row_start + $block_width} {
            set x $row_start
            incr y $row_height
        }
        $inst setLocation [expr {$x / $site_width * $site_width}] [expr {$y / $row_height * $row_height}]
        $inst setPlacementStatus PLACED
        incr x $width
        incr spare_cells
        set spare_area [expr {$spare_area + $width * [[$inst getMaster] getHeight] / double($units * $units)}]
    }
}
global_connect

# Keep the repairs off the spares and their tie nets
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_c*_lo [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts [format "spares: %d cells, %.1f um2" $spare_cells $spare_area]
