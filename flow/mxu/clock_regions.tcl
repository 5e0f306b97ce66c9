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

# Registers on port paths. Sign-off counts each port's budget from a
# register at the mean clock arrival, taken at its early arrival for the hold
# of an input and its late one for the hold of an output, while the register
# at the port is taken the other way, with no common clock path between them.
# With a minimum port delay of 0, a register behind an input therefore needs
# some 25 to 40 ps of data delay at the fast corner, and so does the path from
# a register to an output. The registers that a data input drives through
# buffers and inverters alone (the load unit's and the operation queue's
# input registers and the fabric stage) get taps of their own in their
# region that are clocked earlier than the region's other registers, and
# those that drive an output through buffers and inverters alone (the store
# link's output register, the completion flags and the readies) get taps
# clocked later (flow/mxu/clock_balance.tcl). A register that is both, such
# as the fabric stage, is clocked early: its output path is long. The scan
# stitch keeps each kind in groups of its own. The clock, scan and reset
# ports are left out.
proc port_registers {direction} {
    if {[info exists ::port_registers($direction)]} {
        return $::port_registers($direction)
    }
    set registers {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[$port getIoType] ne $direction || [regexp {^(clk|scan_en|scan_in|scan_out|rst_n)} [$port getName]]} {
            continue
        }
        set frontier [list [$port getNet]]
        for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                if {$net eq "NULL"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set pin [[$iterm getMTerm] getName]
                    if {$direction eq "INPUT"} {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        if {[regexp {^(SDF|DFF)} $master] && $pin eq "D"} {
                            dict set registers [$inst getName] 1
                        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                            lappend next [[$inst findITerm Y] getNet]
                        }
                    } else {
                        if {![$iterm isOutputSignal]} {
                            continue
                        }
                        if {[regexp {^(SDF|DFF)} $master]} {
                            dict set registers [$inst getName] 1
                        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                            lappend next [[$inst findITerm A] getNet]
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    set ::port_registers($direction) $registers
    return $registers
}

# Kind of a register or clock gate: "_in" for an input register, "_out" for
# an output register, or nothing; a clock gate takes the kind of most of its
# registers
proc port_kind {inst} {
    set inputs [port_registers INPUT]
    set outputs [port_registers OUTPUT]
    set kind_of [list apply {{inputs outputs name} {
        if {[dict exists $inputs $name]} {
            return _in
        }
        if {[dict exists $outputs $name]} {
            return _out
        }
        return ""
    }} $inputs $outputs]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return [{*}$kind_of [$inst getName]]
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return ""
    }
    set counts {"" 0 _in 0 _out 0}
    set total 0
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        incr total
        dict incr counts [{*}$kind_of [[$iterm getInst] getName]]
    }
    foreach kind {_in _out} {
        if {2 * [dict get $counts $kind] > $total} {
            return $kind
        }
    }
    return ""
}

# Region of a register or clock gate, with the kind of port register in the
# control region, the middle channel and the fabric stage
proc sink_region {inst x y} {
    set region [clock_region $x $y]
    if {[lsearch -exact {control middle fabric} $region] < 0} {
        return $region
    }
    return $region[port_kind $inst]
}
