# Register fences and channel blockages

source $::env(MXU_FLOORPLAN_TCL)
set block [ord::get_db_block]

proc to_units {box} {
    lmap value $box {expr {round($value * [[ord::get_db_block] getDefUnits])}}
}

source $::env(MXU_FLOW)/lanes.tcl
set ::lane_of [tile_lanes $::floorplan(block)]

# Tiles that a net reaches, through inverters and buffers, since the flops
# drive only their complement
proc reached_tiles {net depth} {
    set tiles {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $::lane_of [$inst getName]]} {
            lappend tiles [dict get $::lane_of [$inst getName]]
        } elseif {$depth > 0 && [$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend tiles {*}[reached_tiles [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $tiles
}

# Assign a spine register to the spine column whose tiles its output reaches
proc spine_column {inst} {
    set columns [expr {$::floorplan(lanes) / 4}]
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach lane [reached_tiles [$iterm getNet] 2] {
            set spine [expr {$lane / $columns < 2 ? "a" : "b"}]
            dict set found "spine_$spine[expr {$lane % $columns}]" 1
        }
    }
    if {[dict size $found] == 1} {
        return [lindex [dict keys $found] 0]
    }
    return ""
}

# Registers that take an input port or drive an output port, through
# inverters and buffers, belong beside the west pins
proc port_register {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isClocked]} {
            continue
        }
        if {[port_near $net [$iterm isOutputSignal] 2]} {
            return 1
        }
    }
    return 0
}

# Whether a data port lies on the net, or a few inverters or buffers from it
proc port_near {net downstream depth} {
    foreach port [$net getBTerms] {
        if {[$port getName] ni {clk rst_n scan_en} && ![string match scan_* [$port getName]]} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
            continue
        }
        if {$downstream && [$iterm isInputSignal]} {
            set next [[$inst findITerm Y] getNet]
        } elseif {!$downstream && [$iterm isOutputSignal]} {
            set next [[$inst findITerm A] getNet]
        } else {
            continue
        }
        if {$next ne "NULL" && [port_near $next $downstream [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Create the fences
set groups {}
set members {}
foreach key [array names ::floorplan fence,*] {
    set name [lindex [split $key ,] 1]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[to_units $::floorplan($key)]
    set group [odb::dbGroup_create $region $name]
    dict set groups $name $group
}

# Put the fabric stage, the small west units and the port registers in their fences.
# A spine group goes to the column that most of its registers serve by their
# own nets, so that its stall and reset copies, which reach no tile, stay
# beside the rest.
set votes {}
set spine_groups {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp $::floorplan(fabric_pattern) $name]} {
        [dict get $groups fabric] addInst $inst
        dict incr members fabric
    } elseif {[regexp "^(.*?$::floorplan(spine_pattern)\[^.\]*)\\." $name -> prefix]} {
        dict lappend spine_groups $prefix $inst
        set fence [spine_column $inst]
        if {$fence ne ""} {
            dict update votes $prefix counts {
                dict incr counts $fence
            }
        }
    } elseif {[regexp $::floorplan(west_pattern) $name] || [port_register $inst]} {
        [dict get $groups control] addInst $inst
        dict incr members control
    }
}
dict for {prefix insts} $spine_groups {
    set best ""
    set most 0
    if {[dict exists $votes $prefix]} {
        dict for {fence count} [dict get $votes $prefix] {
            if {$count > $most} {
                set best $fence
                set most $count
            }
        }
    }
    if {$best eq ""} {
        error "fences: no spine column for $prefix"
    }
    foreach inst $insts {
        [dict get $groups $best] addInst $inst
    }
    dict incr members $best [llength $insts]
    puts "fences: $prefix goes to $best ($most of [llength $insts] registers reach its tiles)"
}
dict for {fence count} $members {
    puts "fences: $fence holds $count registers"
}

# Keep cells out of the narrow gaps between tile columns, which get no taps
foreach box $::floorplan(blockages) {
    odb::dbBlockage_create $block {*}[to_units $box]
}
puts "fences: [llength $::floorplan(blockages)] gap blockages"
