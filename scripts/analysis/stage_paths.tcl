# Worst setup path of each dot-product stage, with the clock paths expanded
#
# Environment as for scripts/checks/stage_slack.tcl: SLACK_LIBS, SLACK_ODB,
# SLACK_SPEF, SLACK_SDC, SLACK_STAGES; PATHS_REPORT names the report. For each
# stage it reports the worst path into the stage's registers, and a summary
# line of slack, launch and capture clock latency and data delay.

foreach name {SLACK_LIBS SLACK_ODB SLACK_SPEF SLACK_SDC SLACK_STAGES PATHS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "stage paths: FAIL $name is not set"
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

set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"} {
        lappend data_pins [list [get_full_name [$pin instance]] $pin]
    }
}
set out [open $::env(PATHS_REPORT) w]
foreach {stage pattern} $::env(SLACK_STAGES) {
    set worst ""
    foreach entry $data_pins {
        lassign $entry instance pin
        if {![string match $pattern $instance]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || abs($slack) > 1e20} continue
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $pin] }
    }
    if {$worst eq ""} {
        puts "stage paths: FAIL no timed path in stage $stage"
        exit 1
    }
    lassign $worst slack pin
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set start [get_property $path startpoint]
    set launch [get_property [get_property $path startpoint] name]
    puts $out "=== $stage [format %.1f $slack] ps"
    close $out
    with_output_to_variable text { report_checks -to $pin -path_delay max -format full_clock_expanded -digits 1 -fields {input_pin fanout cap slew} }
    set out [open $::env(PATHS_REPORT) a]
    puts $out $text
    puts "stage paths: $stage [format %.1f $slack] ps from [get_full_name $start] to [get_full_name $pin]"
}
close $out
