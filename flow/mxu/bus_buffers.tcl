# Fabric bus port buffers

# Give each fabric bus port one buffer in the spine next to its edge, in line
# with its pin, so that the bit runs straight along its own M7 track from the
# edge to the spine and on to the middle channel. Repair had put buffers of
# its own on these nets wherever rows stood beside the corridor, and the wires
# to them left the corridor along the die's edge; in the middle channel the
# buffers did not fit beside the registers. The nets between pin and buffer
# are then kept as they are; those on to the registers stay open to repair.
source $::env(MXU_FLOORPLAN_TCL)
set block [ord::get_db_block]
set units [$block getDefUnits]
set input_cell BUFx4_ASAP7_75t_R
set output_cell BUFx12f_ASAP7_75t_R
lassign $::floorplan(spine,a) spine_a_low spine_a_high
lassign $::floorplan(spine,b) spine_b_low spine_b_high

proc pin_x {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}
}

proc is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# Collect the buffers between each port and its register
set chain_buffers {}
foreach port [$block getBTerms] {
    if {![string match fab_* [$port getName]]} {
        continue
    }
    set net [$port getNet]
    set input [expr {[$port getIoType] eq "INPUT"}]
    while {1} {
        if {$input} {
            set iterms [$net getITerms]
            if {[llength $iterms] != 1} {
                break
            }
            set inst [[lindex $iterms 0] getInst]
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
        }
        if {![is_buffer $inst]} {
            break
        }
        lappend chain_buffers [$inst getName]
        set net [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
    }
}
if {[llength $chain_buffers] > 0} {
    remove_buffers {*}$chain_buffers
}
puts "bus buffers: [llength $chain_buffers] repair buffers taken off the fabric bus"

proc fence_at {x y} {
    foreach key [array names ::floorplan fence,*] {
        lassign $::floorplan($key) x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return [lindex [split $key ,] 1]
        }
    }
    return ""
}

# Put one buffer on each port in the spine beside its edge, in line with its
# pin, and keep the net along the track as it is
set count 0
set fenced 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match fab_* $name]} {
        continue
    }
    set x [pin_x $port]
    if {[$port getIoType] eq "INPUT"} {
        set y [expr {($spine_a_low + $spine_a_high) / 2}]
        set buffer [insert_buffer -buffer_cell $input_cell -net $name -location [list $x $y] \
            -buffer_name fabric_in_buffer -net_name fabric_in]
    } else {
        set y [expr {($spine_b_low + $spine_b_high) / 2}]
        if {[llength [[$port getNet] getITerms]] != 1} {
            error "bus buffers: $name shares its net with other loads"
        }
        set buffer [insert_buffer -buffer_cell $output_cell -net [[$port getNet] getName] -location [list $x $y] \
            -buffer_name fabric_out_buffer -net_name fabric_out]
    }
    set_dont_touch [[$port getNet] getName]

    # Let the buffer stand in the spine's register fence, or legalization
    # moves it out of the corridor and the bit leaves its track
    set inst [$block findInst [get_full_name $buffer]]
    set fence [fence_at $x $y]
    if {$fence ne ""} {
        [$block findGroup $fence] addInst $inst
        incr fenced
    }
    incr count
}
puts "bus buffers: $fenced of them in the spine fences"
puts "bus buffers: $count port buffers in the spines"
