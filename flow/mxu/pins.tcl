# Top pin placement

source $::env(MXU_FLOORPLAN_TCL)
source $::env(FLOW_COMMON)/pins.tcl
set block [ord::get_db_block]

proc bus {name} {
    set bits {}
    set index 0
    while {[[ord::get_db_block] findBTerm "$name\[$index\]"] ne "NULL"} {
        lappend bits "$name\[$index\]"
        incr index
    }
    if {$bits eq ""} {
        error "pins: no port $name"
    }
    return $bits
}

proc track {layer position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set units [[ord::get_db_block] getDefUnits]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set step [expr {int(ceil(($position * $units - $first) / double($pitch)))}]
    return [list [expr {($first + $step * $pitch) / double($units)}] [expr {$pitch / double($units)}]]
}

# Spread a list of ports over a span of one edge, each on a track
proc spread {ports span edge layer} {
    lassign $span low high
    lassign [track $layer $low] start track_pitch
    set slots [expr {int(floor(($high - $start) / $track_pitch)) / [llength $ports]}]
    if {$slots < 2} {
        error "pins: [llength $ports] ports do not fit between $low and $high on $layer"
    }
    place_pin_row $ports $start [expr {$slots * $track_pitch}] $edge $layer
}

# Lane data of the load and store links, bit by bit, with the tile's scan ports
set lanes $::floorplan(lanes)
set load [bus ld_data]
set store [bus st_data]
set scan_in [bus scan_in]
set scan_out [bus scan_out]
proc lane_ports {lane load store scan_in scan_out} {
    set ports {}
    for {set bit 0} {$bit < 32} {incr bit} {
        set index [expr {32 * $lane + $bit}]
        lappend ports [lindex $load $index] [lindex $store $index]
    }
    for {set chain 0} {$chain < 2} {incr chain} {
        set index [expr {4 + 2 * $lane + $chain}]
        lappend ports [lindex $scan_in $index] [lindex $scan_out $index]
    }
    return $ports
}
set south {}
set north {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    if {$lane < $lanes / 2} {
        lappend south {*}[lane_ports $lane $load $store $scan_in $scan_out]
    } else {
        lappend north {*}[lane_ports $lane $load $store $scan_in $scan_out]
    }
}
spread $south $::floorplan(west,south) west M4
spread $north $::floorplan(west,north) west M4

# Operation, completion and handshake ports around the clock in the middle of the west edge
set below [list rst_n scan_en {*}[lrange $scan_in 0 3] {*}[lrange $scan_out 0 3] \
    ld_valid ld_ready st_valid st_ready cpl_valid {*}[bus cpl_tag]]
set above [list op_valid op_ready {*}[bus op_data]]
lassign $::floorplan(west,shared) low high
set clock $::floorplan(west,clock)
spread $below [list $low [expr {$clock - 1.0}]] west M4
place_pin_row clk [lindex [track M4 $clock] 0] 0 west M4
spread $above [list [expr {$clock + 1.0}] $high] west M4

# Fabric bus straight across the corridor over the east column, input bit i
# under output bit i, on M7 tracks clear of the supply straps
lassign $::floorplan(corridor) low high
lassign $::floorplan(mesh,M7) strap_width strap_spacing
set strap_step [expr {$strap_width + $strap_spacing}]
set strap_offset [lindex $::floorplan(mesh,M7) 3]
lassign [track M7 $low] position track_pitch
set free {}
while {$position < $high} {
    set phase [expr {fmod($position - $strap_offset + 100 * $strap_step, $strap_step)}]
    if {min($phase, $strap_step - $phase) > $strap_width / 2 + $track_pitch} {
        lappend free $position
    }
    set position [expr {$position + $track_pitch}]
}
set fabric_in [bus fab_in]
set fabric_out [bus fab_out]
set share [expr {[llength $free] / double([llength $fabric_in])}]
if {$share < 2} {
    error "pins: [llength $free] free M7 tracks for [llength $fabric_in] fabric bits"
}
foreach input $fabric_in output $fabric_out index [lsearch -all $fabric_in *] {
    set x [lindex $free [expr {int($index * $share)}]]
    place_pin_row [list $input] $x 0 south M7
    place_pin_row [list $output] $x 0 north M7
}

# Every port must now have a place
set open 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        puts "pins: [$port getName] has no place"
        incr open
    }
}
if {$open} {
    error "pins: $open ports left without a place"
}
puts "pins: [llength [$block getBTerms]] ports placed"
