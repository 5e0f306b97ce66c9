# Spare cell reach and size

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set level $::env(SPARES_LEVEL)
set reach $::env(SPARES_REACH)
lassign $::env(SPARES_SHARE) share_low share_high
set failures 0

proc fail {message} {
    puts "spares $::level: FAIL $message"
    incr ::failures
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2 / $::units}]
}

# Sort cells into spares by cluster, registers and the rest
set types [list tielo {*}[lmap {type cell count} $::env(SPARES_MIX) {set type}]]
set clusters {}
set registers {}
set cells 0
set area 0.0
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match {*FILLER*} [$master getName]] \
            || [string match {DECAP*} [$master getName]]} {
        continue
    }
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {^(spare_c[0-9]+)_([a-z0-9]+?)(?:_[0-9]+)?$} $name -> cluster type]} {
        if {[$inst getPlacementStatus] ne "LOCKED" || ![$inst isDoNotTouch]} {
            fail "$name is not locked and kept from repairs"
        }
        dict lappend clusters $cluster [list $type {*}[center $inst] [$master getName]]
        incr spare_cells
        set spare_area [expr {$spare_area + $cell_area}]
    } elseif {[string match spare_* $name]} {
        fail "$name is named as a spare but in no cluster"
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        lappend registers [list $name {*}[center $inst]]
    }
}
if {[dict size $clusters] == 0 || [llength $registers] == 0} {
    fail "no spares or no registers in $::env(SPARES_ODB)"
}

# Every cluster holds one of every type
foreach cluster [dict keys $clusters] {
    set held [lsort -unique [lmap member [dict get $clusters $cluster] {lindex $member 0}]]
    foreach type $types {
        if {[lsearch -exact $held $type] < 0} {
            fail "$cluster has no $type"
        }
    }
    foreach type $held {
        if {[lsearch -exact $types $type] < 0} {
            fail "$cluster holds $type, which the mix does not list"
        }
    }
}

# Every register lies within reach of every cell of some cluster
set far 0
set worst 0.0
foreach register $registers {
    lassign $register name x y
    set best 1e9
    dict for {cluster members} $clusters {
        set farthest 0.0
        foreach member $members {
            set farthest [expr {max($farthest, hypot([lindex $member 1] - $x, [lindex $member 2] - $y))}]
            if {$farthest >= $best} {
                break
            }
        }
        set best [expr {min($best, $farthest)}]
    }
    set worst [expr {max($worst, $best)}]
    if {$best > $reach} {
        incr far
        if {$far <= 10} {
            fail [format "%s at %.1f %.1f is %.1f um from the nearest whole cluster" $name $x $y $best]
        }
    }
}
if {$far > 10} {
    fail "[expr {$far - 10}] more registers beyond $reach um"
}

# A clock gate among the spares of each clock region of the top
if {[info exists ::env(SPARES_REGIONS)] && $::env(SPARES_REGIONS)} {
    source $::env(MXU_FLOW)/clock_regions.tcl
    set regions {}
    foreach register $registers {
        dict set regions [clock_region [lindex $register 1] [lindex $register 2]] 0
    }
    dict for {cluster members} $clusters {
        foreach member $members {
            if {[lindex $member 0] eq "icg"} {
                dict incr regions [clock_region [lindex $member 1] [lindex $member 2]]
            }
        }
    }
    dict for {region gates} $regions {
        puts "spares $level: region $region has $gates spare clock gates"
        if {$gates == 0} {
            fail "region $region has no spare clock gate"
        }
    }
}

# Size of the spares against the level's cells
set share [expr {100.0 * $spare_area / $area}]
if {$share < $share_low || $share > $share_high} {
    fail [format "spares take %.2f%% of the cell area, outside %s to %s%%" $share $share_low $share_high]
}
puts [format "spares %s: %d clusters, %d spare cells, %.1f um2, %.2f%% of %.1f um2" \
    $level [dict size $clusters] $spare_cells $spare_area $share $area]
puts [format "spares %s: %d registers, farthest %.1f um from a whole cluster (reach %s um)" \
    $level [llength $registers] $worst $reach]
puts "FIGURE spare_clusters [dict size $clusters]"
puts "FIGURE spare_cells $spare_cells"
puts [format "FIGURE spare_area_um2 %.2f" $spare_area]
puts [format "FIGURE spare_share_percent %.2f" $share]
puts [format "FIGURE spare_reach_um %.2f" $worst]
puts "FIGURE cells $cells"
puts "FIGURE cells_without_spares [expr {$cells - $spare_cells}]"
puts [format "FIGURE cell_area_um2 %.2f" $area]
puts [format "FIGURE cell_area_without_spares_um2 %.2f" [expr {$area - $spare_area}]]
puts "spares check: $failures failures"
