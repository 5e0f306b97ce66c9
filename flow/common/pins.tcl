# Pin placement helpers

# Place ports in the given order along one edge of the die, from a start
# coordinate and at a fixed pitch. Edges are south, north, west and east.
proc place_pin_row {ports start pitch edge layer {depth 0.144}} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [$block getDefUnits]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($units)}]
    set position $start
    foreach port $ports {
        if {[$block findBTerm $port] eq "NULL"} {
            error "place_pin_row: no port $port"
        }
        switch $edge {
            south { set location [list $position [expr {[$die yMin] / double($units) + $depth / 2}]] }
            north { set location [list $position [expr {[$die yMax] / double($units) - $depth / 2}]] }
            west  { set location [list [expr {[$die xMin] / double($units) + $depth / 2}] $position] }
            east  { set location [list [expr {[$die xMax] / double($units) - $depth / 2}] $position] }
        }
        if {$edge in {south north}} {
            set size [list $width $depth]
        } else {
            set size [list $depth $width]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        set position [expr {$position + $pitch}]
    }
}
