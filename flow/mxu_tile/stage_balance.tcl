# Stage balance of the routed tile

foreach lib $::env(BALANCE_LIBS) {
    read_liberty $lib
}
read_db $::env(BALANCE_ODB)
set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BALANCE_SPEF)

# Find the worst setup slack of each dot-product stage
proc stage_slacks {data_pins} {
    set found {}
    foreach {stage pattern} $::env(TILE_STAGES) {
        set worst ""
        foreach pin $data_pins {
            if {![string match $pattern [get_full_name [$pin instance]]]} continue
            set slack [get_property $pin slack_max]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} {
            error "no register ends stage $stage ($pattern)"
        }
        dict set found $stage $worst
    }
    return $found
}

proc report_stages {label slacks} {
    set line "stage balance: $label"
    dict for {stage slack} $slacks { append line [format " %s %.1f" $stage $slack] }
    set values [dict values $slacks]
    append line [format ", spread %.1f ps" [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    puts $line
}

set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} { lappend data_pins $pin }
}
set slacks [stage_slacks $data_pins]
report_stages "before" $slacks
set slowest [tcl::mathfunc::min {*}[dict values $slacks]]
set floor [expr {$slowest + $::env(BALANCE_BAND)}]
puts [format "stage balance: cells of low threshold with slack above %.1f ps go to regular threshold" $floor]

# Collect the combinational cells of low threshold with their output pins
set candidates {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $master]} continue
    set libcell [get_lib_cells -quiet -of_objects $inst]
    if {$libcell eq ""} continue
    if {[get_property $libcell is_sequential] || [string match ICG* $master] || [string match TIE* $master]} continue
    set regular [get_lib_cells -quiet */[string range $master 0 end-1]R]
    if {$regular eq ""} continue
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[llength [lmap pin $outputs { if {[sta::is_clock $pin]} { set pin } else continue }]]} continue
    lappend candidates [list $inst [lindex $regular 0] $outputs]
}
puts "stage balance: [llength $candidates] combinational cells of low threshold"

# Check that no stage fell below the floor, or below its own slack if it was
# under the floor already, and that the worst slack did not fall
proc balance_holds {data_pins before floor worst} {
    set after [stage_slacks $data_pins]
    dict for {stage slack} $after {
        set limit [expr {min($floor, [dict get $before $stage])}]
        if {$slack < $limit - 0.05} { return 0 }
    }
    if {[sta::worst_slack_cmd max] < $worst - 0.05} { return 0 }
    return 1
}

# Swap the cells with the most slack first, a batch at a time, and take a
# batch back where it broke the floor, halving it until single cells are
# left out
set start_slacks $slacks
set start_worst [sta::worst_slack_cmd max]
set batch_size $::env(BALANCE_BATCH)
set frozen {}
set swapped 0
set rounds 0
while {$rounds < 2000} {
    incr rounds
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate inst regular outputs
        if {[dict exists $frozen [get_full_name $inst]]} continue
        if {![string match *_ASAP7_75t_L [get_property $inst ref_name]]} continue
        set slack ""
        foreach pin $outputs {
            set value [get_property $pin slack_max]
            if {$slack eq "" || $value < $slack} { set slack $value }
        }
        if {$slack ne "" && $slack > $floor + $::env(BALANCE_GUARD)} {
            lappend ranked [list $slack $candidate]
        }
    }
    if {![llength $ranked]} break
    set batch [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$batch_size - 1}]]
    set undo {}
    foreach entry $batch {
        lassign [lindex $entry 1] inst regular outputs
        lappend undo [list $inst [get_lib_cells -of_objects $inst]]
        replace_cell $inst $regular
    }
    if {[balance_holds $data_pins $start_slacks $floor $start_worst]} {
        incr swapped [llength $batch]
        continue
    }
    foreach entry $undo {
        replace_cell {*}$entry
    }
    if {[llength $batch] == 1} {
        dict set frozen [get_full_name [lindex $batch 0 1 0]] 1
    } else {
        set batch_size [expr {max(1, [llength $batch] / 2)}]
    }
}
set slacks [stage_slacks $data_pins]
report_stages "after $swapped swapped in $rounds rounds" $slacks

# Write the balanced database
report_worst_slack -max
write_db $::env(BALANCE_OUT)
