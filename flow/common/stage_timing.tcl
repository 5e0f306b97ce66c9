# Placed timing by register group

foreach lib $::env(STAGE_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)

# Take the level's own wire figures where it has them, else the platform's
if {[info exists ::env(STAGE_RC)]} {
    source $::env(STAGE_RC)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}
estimate_parasitics -placement

# Write the placed layout for pictures and early checks
if {[info exists ::env(STAGE_DEF)]} {
    write_def $::env(STAGE_DEF)
}

# Worst setup slack of each register group: the instance name without bit
# indexes, so that the rows of one pipeline register come together.
set groups {}
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
        continue
    }
    if {[get_property $pin is_port]} {
        set group [regsub -all {\[[0-9]+\]} [get_full_name $pin] {}]
    } else {
        set group [regsub {\$_.*$} [regsub -all {\[[0-9]+\]} [get_full_name [$pin instance]] {}] {}]
    }
    if {![dict exists $groups $group] || $slack < [lindex [dict get $groups $group] 0]} {
        dict set groups $group [list $slack [get_full_name $pin]]
    } 
}

set report [open $::env(STAGE_REPORT) w]
puts $report "# slow corner, placement parasitics, ideal clock; times in ps"
puts $report "setup_wns [format %.1f [worst_slack -max]]"
puts $report "setup_tns [format %.1f [total_negative_slack -max]]"
puts $report "cells [llength [get_cells *]]"

# Worst path of each kind
puts $report ""
puts $report "# worst path by kind"
set inputs [all_inputs -no_clocks]
set registers [all_registers -clock_pins]
set register_inputs [all_registers -data_pins]
foreach {kind from to} [list in-reg $inputs $register_inputs reg-reg $registers $register_inputs \
                             reg-out $registers [all_outputs] in-out $inputs [all_outputs]] {
    set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        puts $report [format "%-8s %9s" $kind -]
        continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-8s %9.1f  %s -> %s" $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst slack of each pipeline stage, from the register groups that end it
if {[info exists ::env(STAGE_MAP)]} {
    puts $report ""
    puts $report "# worst slack by pipeline stage"
    set worst {}
    foreach {stage pattern} $::env(STAGE_MAP) {
        set found {}
        dict for {group value} $groups {
            if {[string match $pattern $group] && ($found eq "" || [lindex $value 0] < [lindex $found 0])} {
                set found [list {*}$value $group]
            }
        }
        if {$found eq ""} {
            puts $report [format "%-4s %9s  no register matches %s" $stage - $pattern]
            continue
        }
        lappend worst [lindex $found 0]
        puts $report [format "%-4s %9.1f  %s" $stage {*}[lrange $found 0 0] [lindex $found 1]]
    }
    if {[llength $worst]} {
        puts $report [format "spread %7.1f" [expr {[tcl::mathfunc::max {*}$worst] - [tcl::mathfunc::min {*}$worst]}]]
    }
}

puts $report ""
puts $report "# worst slack by register group"
set ranked [lsort -real -index 1 [lmap {group value} $groups { list $group {*}$value }]]
foreach row $ranked {
    lassign $row group slack pin
    puts $report [format "%9.1f  %-40s %s" $slack $group $pin]
}
close $report

# Full paths of the worst endpoints
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
