# Tap balance of the top clock

# Delay every tap's registers until their mean clock arrival is the latest
# tile pin's arrival plus the tiles' insertion delay, so that the top's
# registers and the tiles' own line up. The padding is made of buffers, like
# the tiles' own trees, so that it follows them from corner to corner.
source $::env(MXU_FLOW)/clock_report.tcl
set pad_cell BUFx4_ASAP7_75t_L
set pad_delay 25.0
set block [ord::get_db_block]

proc register_means {} {
    set means {}
    dict for {key times} [clock_arrivals] {
        lassign $key tap kind
        if {$kind eq "register" && $tap ne "other"} {
            dict set means $tap [mean $times]
        }
    }
    return $means
}

# Find the buffer of each tap by its net
set tap_buffers {}
foreach net [$block getNets] {
    if {[regexp {^clock_tap_(.*)_clk[0-9]*$} [$net getName] -> tap]} {
        dict set tap_buffers $tap [[$net getFirstOutput] getInst]
    }
}

# Read the tiles' insertion delay from their slow timing view, at the
# sharpest clock edge
set view [open [lindex $::env(ADDITIONAL_LIBS) 0]]
set text [read $view]
close $view
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
    error "clock balance: no insertion delay in [lindex $::env(ADDITIONAL_LIBS) 0]"
}

set means [register_means]
set tile_arrival 0.0
dict for {key times} [clock_arrivals] {
    if {[lindex $key 1] eq "tile"} {
        set tile_arrival [tcl::mathfunc::max $tile_arrival {*}$times]
    }
}
set target [tcl::mathfunc::max {*}[dict values $means] [expr {$tile_arrival + $insertion}]]
puts [format "clock balance: tile pins by %.1f ps, insertion %.1f ps" $tile_arrival $insertion]
set pads 0
dict for {tap start} $means {
    set tap_inst [dict get $tap_buffers $tap]
    set step $pad_delay
    set now $start
    while {$target - $now > $step / 2} {
        set x [expr {[[$tap_inst getBBox] xMin] / double([$block getDefUnits])}]
        set y [expr {[[$tap_inst getBBox] yMin] / double([$block getDefUnits])}]
        unset_dont_touch [$tap_inst getName]
        set pad [insert_buffer -buffer_cell $pad_cell -load_pins [list [$tap_inst getName]/A] \
            -location [list $x $y] -buffer_name clock_pad_$tap -net_name clock_pad_${tap}_clk]
        set_dont_touch [$tap_inst getName]
        set_dont_touch [$pad getName]
        incr pads
        estimate_parasitics -placement
        set before $now
        set now [dict get [register_means] $tap]
        set step [expr {$now - $before}]
        if {$step <= 0} {
            error "clock balance: a pad buffer before tap $tap added no delay"
        }
    }
    puts [format "clock balance: tap %-10s %6.1f ps, target %6.1f ps, now %6.1f ps" $tap $start $target $now]
}
puts "clock balance: $pads pad buffers"

# Keep the balanced tree through the repairs to come, which would otherwise
# size its buffers for the data paths and move the taps apart again
set kept 0
foreach inst [$block getInsts] {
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
