# Top clock trunk and taps

source $::env(MXU_FLOORPLAN_TCL)
set block [ord::get_db_block]
set units [$block getDefUnits]
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDefUnits])}
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a buffer that drives the given clock pins
set clock_buffers {}
proc clock_buffer {name cell pins x y} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name $name -net_name ${name}_clk]
    lappend ::clock_buffers $inst
    return $inst
}

set columns [expr {$::floorplan(lanes) / 4}]
lassign $::floorplan(tile,0) array_x
lassign $::floorplan(spine,a) spine_a_low spine_a_high
lassign $::floorplan(spine,b) spine_b_low spine_b_high
source $::env(MXU_FLOW)/clock_regions.tcl

# Give each region its own copy of a clock gate whose registers stand in
# several regions, and move a gate whose registers stand in one region to
# them. A gate in the control region whose tree reached registers across
# half the die (the store queue's entries and capture register) made that
# tree the deepest of the top, and its long wires drifted from the buffered
# branches between the slow and the fast corner. Each copy now hangs on the
# tap of its own region with a short tree.
set gate_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set by_region {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [pin_center $iterm] x y
            dict lappend by_region [clock_region $x $y] $iterm
        }
    }
    if {[dict size $by_region] == 0} {
        continue
    }
    set regions [lsort -command [list apply {{by_region a b} {
        expr {[llength [dict get $by_region $b]] - [llength [dict get $by_region $a]]}
    }} $by_region] [dict keys $by_region]]
    foreach region $regions {
        set members [dict get $by_region $region]
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $members {
            lassign [pin_center $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {round($sum_x / [llength $members] * $units)}]
        set y [expr {round($sum_y / [llength $members] * $units)}]
        if {$region eq [lindex $regions 0]} {
            $inst setLocation $x $y
            continue
        }
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
        foreach pin {CLK ENA SE} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$copy findITerm $pin] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$gated getName]_$region"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr gate_copies
    }
}
global_connect
puts "clock trunk: $gate_copies copies of clock gates"

# Group the sinks of clk by the region they stand in: a tile pin and the
# spine registers beside it go to the tap of their spine and column, where
# the tile pins get a buffer of their own
set clock_net [$block findNet clk]
set sinks {}
set tile_sinks {}
set tile_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    lassign [pin_center $iterm] x y
    set group [sink_region $inst $x $y]
    if {[string match spine_* $group] && [$inst isBlock]} {
        dict lappend tile_pins $group [list $x $y]
        dict lappend tile_sinks $group [pin_name $iterm]
        continue
    }
    dict lappend sinks $group [pin_name $iterm]
    dict lappend places $group [list $x $y]
}

# Put each tap at the middle of its sinks; a spine tap stands on the spine's
# center line under its two tile pins. A tap's registers are balanced later
# against its tiles' insertion delay, so the tree builder sees no tile.
proc middle_of {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

set taps {}
dict for {group pins} $sinks {
    if {[dict exists $tile_pins $group]} {
        lassign [middle_of [dict get $tile_pins $group]] x y
    } else {
        lassign [middle_of [dict get $places $group]] x y
    }
    set tap [clock_buffer clock_tap_$group $tap_cell $pins $x $y]
    set inputs [list [$tap getName]/A]
    if {[dict exists $tile_sinks $group]} {
        set tiles [clock_buffer clock_tiles_$group $tap_cell [dict get $tile_sinks $group] $x $y]
        lappend inputs [$tiles getName]/A
    }
    dict set taps $group [list $inputs $x $y [[$tap findITerm Y] getNet]]
    puts "clock trunk: tap $group at [format "%.1f %.1f" $x $y] drives [llength $pins] registers and clock gates"
}

# A region's taps for its port registers join the region's branch: the
# trunk drives them from the same repeater as the region's own tap, and the
# tap balance then clocks them earlier or later. Where a region has no other
# registers, such a tap stands for the region.
set ::clock_tap_nets [lmap tap [dict values $taps] {[lindex $tap 3] getName}]
foreach group [dict keys $taps] {
    if {![regexp {^(.*)_(in|out)$} $group -> region]} {
        continue
    }
    if {[dict exists $taps $region]} {
        lassign [dict get $taps $region] inputs x y net
        dict set taps $region [list [concat $inputs [lindex [dict get $taps $group] 0]] $x $y $net]
    } else {
        dict set taps $region [dict get $taps $group]
    }
    dict unset taps $group
}

# Root beside the clock pin, at the east edge of the control region
set root_x [expr {$array_x - 6.0}]
set root_y $::floorplan(west,clock)
clock_buffer clock_root $trunk_cell [concat {*}[lmap {group tap} $taps {lindex $tap 0}]] $root_x $root_y

# Drive pins through repeaters from a start point to an end point, one at
# the end point and more on the way where a hop would be longer than max_hop
set max_hop 100.0
proc chain {name x y end_x end_y pins} {
    global trunk_cell max_hop
    set hops [expr {int(ceil((abs($end_x - $x) + abs($end_y - $y)) / $max_hop))}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set repeater_x [expr {$x + ($end_x - $x) * $hop / $hops}]
        set repeater_y [expr {$y + ($end_y - $y) * $hop / $hops}]
        clock_buffer ${name}_$hop $trunk_cell $pins $repeater_x $repeater_y
    }
}

# Trunk north and south in the control region to both spines, then east
# along each spine to its middle, where it splits west and east to a pair of
# taps on either side, so that every spine tap lies as far from the root.
# The middle channel gets a chain of its own to the fabric stage.
proc spine {name y} {
    global taps trunk_cell root_x columns
    set groups {}
    set tap_x {}
    for {set column 0} {$column < $columns} {incr column} {
        lappend groups $name$column
        lappend tap_x [lindex [dict get $taps $name$column] 1]
    }
    set half [expr {$columns / 2}]
    set west [lrange $groups 0 $half-1]
    set east [lrange $groups $half end]
    set center_x [expr {([lindex $tap_x $half-1] + [lindex $tap_x $half]) / 2}]
    set all_pins [concat {*}[lmap group $groups {lindex [dict get $taps $group] 0}]]
    clock_buffer clock_trunk_$name $trunk_cell $all_pins $root_x $y
    chain clock_trunk_$name $root_x $y $center_x $y $all_pins
    foreach side {west east} {
        set side_groups [set $side]
        set side_x [lmap group $side_groups {lindex [dict get $taps $group] 1}]
        set pair_x [expr {([tcl::mathfunc::min {*}$side_x] + [tcl::mathfunc::max {*}$side_x]) / 2}]
        set pins [concat {*}[lmap group $side_groups {lindex [dict get $taps $group] 0}]]
        chain clock_trunk_${name}_$side $center_x $y $pair_x $y $pins
    }
}

set spine_a_y [expr {($spine_a_low + $spine_a_high) / 2}]
set spine_b_y [expr {($spine_b_low + $spine_b_high) / 2}]
spine spine_a $spine_a_y
spine spine_b $spine_b_y
# The middle channel has a tap only where registers other than the fabric
# stage's stand in it
lassign [dict get $taps fabric] fabric_pins fabric_x fabric_y
if {[dict exists $taps middle]} {
    lassign [dict get $taps middle] middle_pins middle_x middle_y
    clock_buffer clock_trunk_middle $trunk_cell [concat $middle_pins $fabric_pins] [expr {$array_x + 2.0}] $root_y
    chain clock_trunk_middle [expr {$array_x + 2.0}] $root_y $middle_x $middle_y [concat $middle_pins $fabric_pins]
    chain clock_trunk_fabric $middle_x $middle_y $fabric_x $fabric_y $fabric_pins
} else {
    clock_buffer clock_trunk_middle $trunk_cell $fabric_pins [expr {$array_x + 2.0}] $root_y
    chain clock_trunk_fabric [expr {$array_x + 2.0}] $root_y $fabric_x $fabric_y $fabric_pins
}

# Lead the control region's tap out east along the middle channel and back,
# so that its branch is as long as a spine tap's and made of the same trunk
# wire and repeaters. Fed straight from the root, it needed nine pad buffers
# to wait for the tiles, and pads speed up more than wire from the slow
# corner to the fast one: its registers, the store link's among them, then
# ran 20 to 30 ps early at the fast corner, and the store outputs took 2,000
# hold cells.
lassign [dict get $taps control] control_pins control_x control_y
set tap_x [lmap column [lsort -integer [lmap key [dict keys $taps spine_a*] {string range $key 7 end}]] {
    lindex [dict get $taps spine_a$column] 1
}]
set half [expr {$columns / 2}]
set center_x [expr {([lindex $tap_x $half-1] + [lindex $tap_x $half]) / 2}]
set spine_reach [expr {abs($spine_a_y - $root_y) + ($center_x - $root_x) \
    + ([lindex $tap_x $half-1] - [lindex $tap_x 0]) / 2}]
set turn_x [expr {$root_x + ($spine_reach - abs($root_x - $control_x)) / 2}]
clock_buffer clock_trunk_control $trunk_cell $control_pins $root_x $root_y
chain clock_trunk_control_out $root_x $root_y $turn_x $root_y $control_pins
chain clock_trunk_control_back $turn_x $root_y $control_x $control_y $control_pins

# Keep the trunk as built, on the two top signal layers, where its long
# wires are fastest and where the estimates of the balance step put them;
# the trees below the taps and the clock gates are left to the tree builder
set trunk_nets [list clk]
foreach inst $clock_buffers {
    set_dont_touch [$inst getName]
    if {![string match clock_tap_* [$inst getName]] && ![string match clock_tiles_* [$inst getName]]} {
        lappend trunk_nets [[[$inst findITerm Y] getNet] getName]
    }
}
source $::env(ROUTER_HOOKS)/trunk_layers.tcl
set ::clock_gate_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
        lappend ::clock_gate_nets [$gated getName]
    }
}
puts "clock trunk: [dict size $taps] taps and [llength $::clock_gate_nets] clock gates for the tree builder"
