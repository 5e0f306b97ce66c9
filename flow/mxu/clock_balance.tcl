# Tap balance of the top clock

# Delay every tap's registers until their mean clock arrival is its tiles'
# pins' arrival plus the tiles' insertion delay, so that the top's registers
# and the tiles' own line up. The padding is made of buffers, like
# the tiles' own trees, so that it follows them from corner to corner.
#
# The taps are balanced at the corner MXU_BALANCE_CORNER. Hold is checked at
# the fast corner, and from the slow corner to the fast one the tile's own
# tree speeds up by a factor of 1.79 (200.5 to 112.3 ps) and the top's
# trunks and pads by about 1.65, so taps balanced at the slow corner left
# the tiles' registers some 14 ps early at the fast one, and the paths from
# the tiles into the store queue took over a thousand hold cells. Balanced
# at the fast corner, the top's registers are later than the tiles' at the
# slow one instead, which costs setup only on the short paths from the
# spine registers into the tiles.
#
# The clock tree stage balances on placement estimates (balance_estimate
# -placement). On global routes the clock wires come out some 30% heavier
# than estimated, and a tap whose branch is mostly trunk wire, as a spine's,
# then ended up to 66 ps later than one that is mostly pads, as the control
# region's (runs/top-power-hold.rst). Global routing therefore balances the
# taps again on its own parasitics (balance_estimate -global_routing): it
# takes pads off a tap that is now late and adds them to one that is early.
source $::env(MXU_FLOW)/clock_report.tcl
if {![info exists ::balance_estimate]} {
    set ::balance_estimate -placement
}
set ::balance_corner $::env(MXU_BALANCE_CORNER)
set ::pad_cell BUFx4_ASAP7_75t_L
set ::pad_delay [expr {$::balance_corner eq "fast" ? 14.0 : 25.0}]
set ::fine_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
    BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set ::block [ord::get_db_block]
proc register_means {{corner ""}} {
    if {$corner eq ""} {
        set corner $::balance_corner
    }
    set means {}
    dict for {key times} [clock_arrivals $corner] {
        lassign $key tap kind
        if {$kind eq "register" && $tap ne "other"} {
            dict set means $tap [mean $times]
        }
    }
    return $means
}

# Find the buffer of each tap by its net
set ::tap_buffers {}
foreach net [$::block getNets] {
    if {[regexp {^clock_tap_(.*)_clk[0-9]*$} [$net getName] -> tap]} {
        dict set ::tap_buffers $tap [[$net getFirstOutput] getInst]
    }
}

# Read the tiles' insertion delay from their timing view at the balance
# corner, at the sharpest clock edge
set view_file [lsearch -inline -glob $::env([string toupper $::balance_corner]_LIB_FILES) *mxu_tile_*.lib]
set view [open $view_file]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
    error "clock balance: no insertion delay in $view_file"
}

estimate_parasitics $::balance_estimate
set means [register_means]
set ::tile_pins {}
dict for {key times} [clock_arrivals $::balance_corner] {
    lassign $key tap kind
    if {$kind eq "tile"} {
        dict lappend ::tile_pins $tap {*}$times
    }
}
set all_pins [concat {*}[dict values $::tile_pins]]
set ::insertion $insertion
set ::target [expr {[mean $all_pins] + $insertion}]
puts [format "clock balance: tile pins %.1f to %.1f ps, mean %.1f ps, insertion %.1f ps, %s corner, estimate %s" \
    [tcl::mathfunc::min {*}$all_pins] [tcl::mathfunc::max {*}$all_pins] [mean $all_pins] $insertion \
    $::balance_corner $::balance_estimate]

# Each spine tap's registers line up with its own two tiles' registers,
# their pins' arrival plus the tiles' insertion delay; the regions without
# tiles line up with the mean of all tiles. On global routes the tiles' pins
# came 206 to 246 ps at the fast corner where the clock tree stage had
# estimated at most 184 ps, and aimed at the latest of them, every tap was
# padded to the slowest tile.
proc tap_target {tap} {
    if {[dict exists $::tile_pins $tap]} {
        return [expr {[mean [dict get $::tile_pins $tap]] + $::insertion}]
    }
    return $::target
}

# The pad that drives a tap's buffer, or NULL
proc last_pad {tap_inst} {
    set net [[$tap_inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match clock_pad_* [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return NULL
}

# The taps of port input registers (flow/mxu/clock_regions.tcl) aim
# MXU_PORT_EARLY ps before the mean of all registers, and those of port
# output registers MXU_PORT_LATE ps after it: sign-off counts the port
# budgets from that mean, and holds each port register within 50 ps of it
# at every corner. They are balanced at the slow corner, where their offset
# is largest: balanced at the fast one to 25 ps, the fabric stage's tap,
# which is nearly all pads, stood 56 ps early at the slow corner. A tap that ends later than its goal
# loses pads, one that ends earlier gets pads, each a step of some 25 ps;
# the last pad then takes the size of buffer that brings the tap closest to
# its goal, so that a change of the inputs far below a picosecond cannot add
# or drop a whole step.
set port_early $::env(MXU_PORT_EARLY)
set port_late $::env(MXU_PORT_LATE)
set ::added 0
set ::removed 0

# Bring one tap's mean at a corner to its goal, and return the mean reached
proc balance_tap {tap goal corner} {
    set tap_inst [dict get $::tap_buffers $tap]
    set start [dict get [register_means $corner] $tap]
    set now $start
    set step $::pad_delay
    while {$now - $goal > $step / 2 && [set pad [last_pad $tap_inst]] ne "NULL"} {
        unset_dont_touch [$pad getName]
        unset_dont_touch [$tap_inst getName]
        remove_buffers [list [$pad getName]]
        set_dont_touch [$tap_inst getName]
        incr ::removed
        estimate_parasitics $::balance_estimate
        set before $now
        set now [dict get [register_means $corner] $tap]
        set step [expr {$before - $now}]
        if {$step <= 0} {
            error "clock balance: taking a pad off tap $tap took no delay away"
        }
    }
    set step $::pad_delay
    while {$goal - $now > $step / 2} {
        set x [expr {[[$tap_inst getBBox] xMin] / double([$::block getDefUnits])}]
        set y [expr {[[$tap_inst getBBox] yMin] / double([$::block getDefUnits])}]
        unset_dont_touch [$tap_inst getName]
        set pad [insert_buffer -buffer_cell $::pad_cell -load_pins [list [$tap_inst getName]/A] \
            -location [list $x $y] -buffer_name clock_pad_$tap -net_name clock_pad_${tap}_clk]
        set_dont_touch [$tap_inst getName]
        set_dont_touch [$pad getName]
        incr ::added
        estimate_parasitics $::balance_estimate
        set before $now
        set now [dict get [register_means $corner] $tap]
        set step [expr {$now - $before}]
        if {$step <= 0} {
            error "clock balance: a pad buffer before tap $tap added no delay"
        }
    }
    set pad [last_pad $tap_inst]
    if {$pad ne "NULL"} {
        set best [list [expr {abs($goal - $now)}] [[$pad getMaster] getName] $now]
        unset_dont_touch [$pad getName]
        foreach cell $::fine_cells {
            replace_cell $pad [get_lib_cells $cell]
            estimate_parasitics $::balance_estimate
            set mean [dict get [register_means $corner] $tap]
            if {abs($goal - $mean) < [lindex $best 0]} {
                set best [list [expr {abs($goal - $mean)}] $cell $mean]
            }
        }
        replace_cell $pad [get_lib_cells [lindex $best 1]]
        set_dont_touch [$pad getName]
        estimate_parasitics $::balance_estimate
        set now [dict get [register_means $corner] $tap]
    }
    puts [format "clock balance: tap %-11s %6.1f ps, goal %6.1f ps, now %6.1f ps" $tap $start $goal $now]
    return $now
}

# Mean arrival over all registers of the taps, which sign-off's port budgets
# count from
proc all_register_mean {corner} {
    set sum 0.0
    set count 0
    dict for {key times} [clock_arrivals $corner] {
        lassign $key tap kind
        if {$kind eq "register" && $tap ne "other"} {
            set sum [expr {$sum + [tcl::mathop::+ {*}$times]}]
            incr count [llength $times]
        }
    }
    expr {$sum / $count}
}

# The registers' taps first, to the tiles; then the port registers' taps
# against the mean of all registers, which they move too, twice
foreach tap [dict keys $means] {
    if {![regexp {_(in|out)$} $tap]} {
        balance_tap $tap [tap_target $tap] $::balance_corner
    }
}
for {set round 0} {$round < 2} {incr round} {
    set mean [all_register_mean slow]
    puts [format "clock balance: mean of all registers %.1f ps at the slow corner" $mean]
    foreach tap [dict keys $means] {
        if {[string match *_in $tap]} {
            balance_tap $tap [expr {$mean - $port_early}] slow
        } elseif {[string match *_out $tap]} {
            balance_tap $tap [expr {$mean + $port_late}] slow
        }
    }
}
foreach corner {slow fast} {
    puts [format "clock balance: mean of all registers %.1f ps at the %s corner" [all_register_mean $corner] $corner]
}
puts "clock balance: $::added pad buffers added, $::removed taken off"

# Keep the balanced tree through the repairs to come, which would otherwise
# size its buffers for the data paths and move the taps apart again
set kept 0
foreach inst [$::block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set_dont_touch [$inst getName]
        incr kept
    }
}
puts "clock balance: $kept clock buffers kept as they are"
