# Scan chain stitching by clock branch and location

# Order the scan flops by the clock net that reaches them, then by place,
# and cut that order into chains of equal length, one chain to each scan_in
# and scan_out pair. Every link runs from QN to SI, so each stage inverts the
# shifted bit.
set block [ord::get_db_block]
set units [$block getDefUnits]
set column_width [expr {round(5.4 * $units)}]

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Put a new port buffer in the first row, level with its pin; detailed
# placement makes it legal
proc place_at_pin {block inst name} {
    set pin [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    $inst setLocation [$pin xMin] [[$block getCoreArea] yMin]
    $inst setPlacementStatus PLACED
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Collect the scan flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list {*}[inst_center $inst] $inst]
    }
}
# Take the chain count from SCAN_CHAINS, where the higher scan ports belong
# to hardened blocks, else one chain for each scan_in port
if {[info exists ::env(SCAN_CHAINS)]} {
    set chain_count $::env(SCAN_CHAINS)
} else {
    set chain_count 0
    while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
        incr chain_count
    }
}
if {$chain_count == 0 || [llength $flops] == 0} {
    error "scan stitch: [llength $flops] scan flops and $chain_count chains"
}

# Order the flops. By clock (SCAN_ORDER unset or clock): group them by their
# clock net, which before the tree is the output of their clock gate or the
# clock itself. A link between two branches of the tree carries their skew,
# which at the fast corner grows well past the clock's uncertainty where one
# branch has long wires and the other has buffers, and each such link then
# needs hold buffers. Within a group the flops go by columns, up and down in
# turn. Where the level defines clock regions, each with a tap of its own
# (SCAN_CLOCK_REGIONS), a group is split by region as the clock tree will
# split it, and the port registers that it clocks apart (sink_region) form groups
# of their own; elsewhere ungated flops are split into bands 100 um wide so that
# their groups stay local too. By place (SCAN_ORDER place): cut the flops
# into chains by x, and wind each chain through its columns.
set by_place [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "place"}]
if {[info exists ::env(SCAN_CLOCK_REGIONS)]} {
    source $::env(SCAN_CLOCK_REGIONS)
}
set band_width [expr {round(100.0 * $units)}]
set groups {}
foreach flop $flops {
    lassign $flop x y inst
    set clock_net [[$inst findITerm CLK] getNet]
    set key [expr {$clock_net eq "NULL" ? "none" : [$clock_net getName]}]
    if {$by_place} {
        set key all
    } elseif {[info procs sink_region] ne ""} {
        append key "/" [sink_region $inst [expr {$x / double($units)}] [expr {$y / double($units)}]]
    } elseif {[info procs clock_region] ne ""} {
        append key "/" [clock_region [expr {$x / double($units)}] [expr {$y / double($units)}]]
    } elseif {$key eq "clk" || $key eq "none"} {
        append key "/" [expr {$x / $band_width}]
    }
    dict lappend groups $key $flop
}
proc serpentine {members column_width} {
    set columns {}
    foreach flop $members {
        dict lappend columns [expr {[lindex $flop 0] / $column_width}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index 1 [dict get $columns $column]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set upward [expr {!$upward}]
    }
    return $order
}

# Take the groups west to east by their center
set placed_groups {}
dict for {key members} $groups {
    set sum_x 0.0
    foreach flop $members {
        set sum_x [expr {$sum_x + [lindex $flop 0]}]
    }
    lappend placed_groups [list [expr {$sum_x / [llength $members]}] $key]
}
set order {}
foreach group [lsort -real -index 0 $placed_groups] {
    if {$by_place} {
        lappend order {*}[lsort -integer -index 0 [dict get $groups [lindex $group 1]]]
    } else {
        lappend order {*}[serpentine [dict get $groups [lindex $group 1]] $column_width]
    }
}

# Cut the order into equal chains
set per_chain [expr {int(ceil([llength $order] / double($chain_count)))}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance; each stage stores and drives the complement of its scan input"
puts "scan stitch: [dict size $groups] clock groups"
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set chain_order [lrange $order [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {$by_place} {
        set members $chain_order
        # Run out from the pins through the north half of the chain's flops and
        # back through the south half, in columns taken up and down in turn, so
        # that the chain ends beside its scan_out pin.
        set pin_x [[[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox] xMin]
        set pin_column [expr {$pin_x / $column_width}]
        set north {}
        set south {}
        foreach flop $members {
            set column [expr {[lindex $flop 0] / $column_width}]
            if {[lindex $flop 1] >= $middle_y} {
                dict lappend north $column $flop
            } else {
                dict lappend south $column $flop
            }
        }
        set by_distance [list apply {{pin a b} { expr {abs($a - $pin) - abs($b - $pin)} }} $pin_column]
        set chain_order {}
        foreach {band columns} [list $north [lsort -command $by_distance [dict keys $north]] \
                                     $south [lreverse [lsort -command $by_distance [dict keys $south]]]] {
            # The north band starts upward from the pins; the south band ends downward at them
            set upward [expr {$band eq $north || [llength $columns] % 2 == 0}]
            foreach column $columns {
                set sorted [lsort -integer -index 1 [dict get $band $column]]
                if {!$upward} {
                    set sorted [lreverse $sorted]
                }
                lappend chain_order {*}$sorted
                set upward [expr {!$upward}]
            }
        }
    }

    # Link scan_in through a port buffer of its own, the flops and scan_out
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [port_net $block "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    place_at_pin $block $buffer "scan_in\[$chain\]"
    set position 0
    foreach flop $chain_order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "$chain $position [$inst getName]"
        incr position
    }

    # Drive scan_out from the chain's last flop through the port's buffer,
    # which synthesis left on a tie cell
    set out_net [port_net $block "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        [$buffer findITerm A] disconnect
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
        [$buffer findITerm Y] connect $out_net
        place_at_pin $block $buffer "scan_out\[$chain\]"
    }
    [$buffer findITerm A] connect $previous
    puts "scan stitch: chain $chain holds [llength $chain_order] flops"
}
close $report

# Drop the tie cells and buffers that scan_out no longer reads, and give
# the new buffers their supplies
eliminate_dead_logic
global_connect
