# Stage slack balance of the dot-product units
#
# Environment: SLACK_LIBS (slow corner Liberty), SLACK_ODB (routed database),
# SLACK_SPEF (its extracted parasitics), SLACK_SDC (functional constraints),
# SLACK_STAGES (pairs of stage name and the instance pattern of the registers
# that end the stage), SLACK_LIMIT (largest spread in ps), SLACK_REPORT.

set failures 0
proc fail {message} {
    global failures
    puts "stage slack: FAIL $message"
    incr failures
}

# Read the routed tile with its parasitics at the slow corner
foreach name {SLACK_LIBS SLACK_ODB SLACK_SPEF SLACK_SDC SLACK_STAGES SLACK_LIMIT SLACK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "stage slack: FAIL $name is not set"
        exit 1
    }
}
foreach path [list $::env(SLACK_ODB) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
    if {![file isfile $path]} {
        puts "stage slack: FAIL no file $path"
        exit 1
    }
}
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)
puts "stage slack: read [file tail $::env(SLACK_ODB)] and [file tail $::env(SLACK_SPEF)]"

# Collect the data pins of every register, by instance
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} {
        continue
    }
    lappend data_pins [list [get_full_name [$pin instance]] $pin]
}
puts "stage slack: [llength $data_pins] register data pins"

# Find the worst setup slack at the registers that end each stage
set report [open $::env(SLACK_REPORT) w]
puts $report "# worst setup slack at the end of each stage; slow corner, extracted parasitics, ps"
puts $report [format "%-4s %9s %6s  %-44s %s" stage slack pins endpoint startpoint]
set slacks {}
foreach {stage pattern} $::env(SLACK_STAGES) {
    set worst ""
    set count 0
    foreach entry $data_pins {
        lassign $entry instance pin
        if {![string match $pattern $instance]} {
            continue
        }
        incr count
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || abs($slack) > 1e20} {
            continue
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $pin]
        }
    }
    if {$worst eq ""} {
        puts $report [format "%-4s %9s %6d  no timed path ends at %s" $stage - $count $pattern]
        fail "stage $stage has no timed path ($count registers match $pattern)"
        continue
    }
    lassign $worst slack pin
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set start [get_full_name [get_property $path startpoint]]
    puts $report [format "%-4s %9.1f %6d  %-44s %s" $stage $slack $count [get_full_name $pin] $start]
    puts [format "stage slack: %-4s %7.1f ps at %s" $stage $slack [get_full_name $pin]]
    lappend slacks $slack
}

# Judge the spread
if {[llength $slacks] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$slacks] - [tcl::mathfunc::min {*}$slacks]}]
    puts $report [format "spread %.1f ps, limit %s ps" $spread $::env(SLACK_LIMIT)]
    puts [format "stage slack: spread %.1f ps, limit %s ps" $spread $::env(SLACK_LIMIT)]
    if {$spread > $::env(SLACK_LIMIT)} {
        fail [format "stage slacks lie %.1f ps apart" $spread]
    }
}
puts $report "failures $failures"
close $report

puts "stage slack: $failures failures"
if {$failures} {
    exit 1
}
