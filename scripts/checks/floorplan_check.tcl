# Floorplan and scan targets of a placed level
#
# Environment: CHECK_LEVEL (mxu_tile or mxu), CHECK_ODB or CHECK_DEF with
# CHECK_LEFS, CHECK_CONFIG (the level's flow settings), CHECK_SCAN_CHAINS
# (chains of this level's own flops), CHECK_UTILIZATION (start target).

set failures 0
proc fail {message} {
    global failures
    puts "floorplan check: FAIL $message"
    incr failures
}
proc pass {message} {
    puts "floorplan check: ok   $message"
}

# Read the design
if {[info exists ::env(CHECK_ODB)]} {
    read_db $::env(CHECK_ODB)
} else {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]
set units [$block getDefUnits]
set level $::env(CHECK_LEVEL)
puts "floorplan check: level $level, [llength [$block getInsts]] instances"

# Read the flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config

# Outline about twice as wide as tall
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set aspect [expr {$die_width / $die_height}]
if {$aspect < 1.8 || $aspect > 2.2} {
    fail "die is $die_width x $die_height um, aspect [format %.2f $aspect], outside 1.8 to 2.2"
} else {
    pass "die $die_width x $die_height um, aspect [format %.2f $aspect]"
}

# Routing layers of the level
set top_layers {mxu_tile M5 mxu M7}
set top_layer [dict get $top_layers $level]
if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] ne $top_layer} {
    fail "MAX_ROUTING_LAYER is not $top_layer in $::env(CHECK_CONFIG)"
} else {
    pass "signal routing up to $top_layer"
}
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
set top_routing_level [$top_level getRoutingLevel]

# Pins: side and layer of every signal pin
proc pin_side {block bterm} {
    set die [$block getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}
proc pin_layer_level {bterm} {
    set level 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer_level [[$box getTechLayer] getRoutingLevel]
            if {$layer_level > $level} {
                set level $layer_level
            }
        }
    }
    return $level
}
if {$level eq "mxu_tile"} {
    set side_rules {* south}
} else {
    set side_rules {fab_in* south fab_out* north * west}
}
set wrong_side 0
set high_layer 0
set unplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    if {[llength [$bterm getBPins]] == 0} {
        incr unplaced
        continue
    }
    set name [$bterm getName]
    foreach {pattern side} $side_rules {
        if {[string match $pattern $name]} {
            break
        }
    }
    set found [pin_side $block $bterm]
    if {$found ne $side} {
        if {$wrong_side < 5} {
            puts "floorplan check: pin $name is on the $found side, not $side"
        }
        incr wrong_side
    }
    if {[pin_layer_level $bterm] > $top_routing_level} {
        incr high_layer
    }
}
if {$unplaced || $wrong_side || $high_layer} {
    fail "$unplaced unplaced pins, $wrong_side on the wrong side, $high_layer above $top_layer, of $signal_pins"
} else {
    pass "$signal_pins signal pins on their sides at or below $top_layer"
}

# Top: load and store lanes 0 to 7 on the south half of the west edge
if {$level eq "mxu"} {
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
    set misplaced 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^(ld|st)_data\[(\d+)\]$} [$bterm getName] -> link bit]} {
            continue
        }
        set lane [expr {$bit / 32}]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set south [expr {[$box yMax] <= $middle_y}]
        if {$south != ($lane < 8)} {
            incr misplaced
        }
    }
    if {$misplaced} {
        fail "$misplaced load and store data pins on the wrong half of the west edge"
    } else {
        pass "load and store lanes 0 to 7 south, 8 to 15 north"
    }
}

# Standard cell utilization of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($units * $units)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match {TAPCELL*} [$master getName]] && ![$master isFiller] && ![$master isEndCap]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$level eq "mxu_tile"} {
    set utilization [expr {$cell_area / $core_area}]
    set start $::env(CHECK_UTILIZATION)
    puts "floorplan check: utilization [format %.1f [expr {100 * $utilization}]]% against a start of [format %.0f [expr {100 * $start}]]%"
    puts "FIGURE tile_utilization_pct [format %.1f [expr {100 * $utilization}]]"
    if {$utilization < $start - 0.03 || $utilization > $start + 0.12} {
        fail "placed utilization [format %.3f $utilization] is not within -3 and +12 points of $start"
    } else {
        pass "placed utilization [format %.3f $utilization]"
    }
}

# Top: tiles placed, oriented toward their spine, with plain channels of at most 12 um
if {$level eq "mxu"} {
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "mxu_tile"} {
            lappend tiles $inst
        }
    }
    if {[llength $tiles] != 16} {
        fail "[llength $tiles] tiles placed, not 16"
    }
    set rows {}
    foreach tile $tiles {
        set box [$tile getBBox]
        dict lappend rows [$box yMin] $tile
    }
    set row_index 0
    set widest_channel 0.0
    set orientations {}
    set row_boxes {}
    foreach y [lsort -integer [dict keys $rows]] {
        set row [dict get $rows $y]
        set orients [lsort -unique [lmap tile $row {$tile getOrient}]]
        if {[llength $orients] != 1 || [llength $row] != 4} {
            fail "row $row_index holds [llength $row] tiles in orientations $orients"
        }
        lappend orientations [lindex $orients 0]
        # Gaps between neighbours in the row
        set xs [lsort -integer -index 0 [lmap tile $row {list [[$tile getBBox] xMin] [[$tile getBBox] xMax]}]]
        for {set index 1} {$index < [llength $xs]} {incr index} {
            set gap [expr {double([lindex $xs $index 0] - [lindex $xs [expr {$index - 1}] 1]) / $units}]
            if {$gap > 12.0} {
                fail "channel of $gap um between tiles in row $row_index"
            } elseif {$gap < 0.0} {
                fail "tiles overlap by [expr {-$gap}] um in row $row_index"
            }
            if {$gap > $widest_channel} {
                set widest_channel $gap
            }
        }
        lappend row_boxes [list [[lindex $row 0] getBBox]]
        incr row_index
    }
    # Rows 0 and 1 face spine A, rows 2 and 3 face spine B
    if {[llength $orientations] == 4} {
        if {[lindex $orientations 0] eq [lindex $orientations 1] || [lindex $orientations 2] eq [lindex $orientations 3]} {
            fail "tile orientations by row $orientations: the rows beside a spine must be mirrored"
        } else {
            pass "tile orientations by row: $orientations"
        }
        # The plain channel between rows 1 and 2 holds the fabric stage and may not exceed 12 um
        set ys [lsort -integer [dict keys $rows]]
        set row_height [[[lindex [dict get $rows [lindex $ys 0]] 0] getBBox] dy]
        set middle_gap [expr {double([lindex $ys 2] - [lindex $ys 1] - $row_height) / $units}]
        if {$middle_gap > 12.0} {
            fail "plain channel between rows 1 and 2 is $middle_gap um"
        } elseif {$middle_gap < 0.0} {
            fail "rows 1 and 2 overlap by [expr {-$middle_gap}] um"
        } else {
            pass "plain channel between rows 1 and 2 is $middle_gap um"
        }
        if {$middle_gap > $widest_channel} {
            set widest_channel $middle_gap
        }
        puts "FIGURE widest_plain_channel_um [format %.3f $widest_channel]"
    }
}

# Top: keep-outs of the fabric bus band and the register fences
if {$level eq "mxu"} {
    set band_blockages 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            incr band_blockages
        }
    }
    set fab_x {}
    foreach bterm [$block getBTerms] {
        if {[string match fab_* [$bterm getName]]} {
            lappend fab_x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
        }
    }
    set east_column [lindex [lsort -integer [lmap tile $tiles {[$tile getBBox] xMin}]] end]
    set west_bus [expr {[llength $fab_x] ? [tcl::mathfunc::min {*}$fab_x] : -1}]
    if {$band_blockages == 0} {
        fail "no M7 keep-out between the fabric bus tracks"
    } elseif {[llength $fab_x] != 576 || $west_bus < $east_column} {
        fail "[llength $fab_x] fabric pins, westmost at [expr {double($west_bus) / $units}] um, not all over the east column"
    } else {
        pass "fabric bus over the east column with $band_blockages M7 keep-outs"
    }
    set fences [lmap region [$block getRegions] {$region getName}]
    set spine_fences [llength [lsearch -all $fences *spine*]]
    if {[lsearch $fences *fabric*] < 0 || $spine_fences < 8} {
        fail "register fences $fences: want the fabric stage and eight spine column groups"
    } else {
        pass "[llength $fences] register fences, $spine_fences of them in the spines"
    }
}

# Scan: no plain flop left, chains balanced within 10%. The spare flops,
# named spare_cNN_sdf_K, are on no chain by design.
set plain_flops 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFF* $name]} {
        incr plain_flops
    } elseif {[string match SDF* $name] && [regexp {^spare_c[0-9]+_sdf_[0-9]+$} [$inst getName]]} {
        incr spare_flops
    } elseif {[string match SDF* $name]} {
        incr scan_flops
    }
}
if {$plain_flops} {
    fail "$plain_flops flops without scan"
} else {
    pass "$scan_flops scan flops, none without scan"
}
puts "floorplan check: $spare_flops spare scan flops, on no chain"

# Follow a chain from its scan input pin through buffers to each SI pin
proc next_scan_pin {net} {
    set frontier [list $net]
    set seen {}
    set found {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}
proc reaches_port {net name} {
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {[$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $name} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
    }
    return 0
}
set chain_count $::env(CHECK_SCAN_CHAINS)
set lengths {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or unconnected"
        lappend lengths 0
        continue
    }
    set net [$port getNet]
    set length 0
    set broken ""
    while {1} {
        set next [next_scan_pin $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            set broken "fans out to [llength $next] scan inputs after $length flops"
            break
        }
        incr length
        set net [[[lindex $next 0] findITerm QN] getNet]
        if {$net eq "NULL" || $length > 100000} {
            set broken "stops after $length flops"
            break
        }
    }
    if {$broken eq "" && ![reaches_port $net "scan_out\[$chain\]"]} {
        set broken "does not reach scan_out\[$chain\] after $length flops"
    }
    if {$broken ne ""} {
        fail "chain $chain $broken"
    }
    lappend lengths $length
    incr chained $length
}
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "floorplan check: chain lengths $lengths"
    if {$longest == 0 || ($longest - $shortest) > 0.1 * $longest} {
        fail "chains are not balanced within 10%: $lengths"
    } elseif {$chained != $scan_flops} {
        fail "chains hold $chained of $scan_flops scan flops"
    } else {
        pass "$chain_count chains of $lengths flops hold every scan flop"
    }
}

puts "floorplan check: $failures failures"
if {$failures} {
    exit 1
}
