# Slack through named nets

# Read both corners: setup at the slow one, hold at the fast one
define_corners slow fast
foreach lib $::env(SLACK_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(SLACK_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(SLACK_ODB)
read_spef -corner slow $::env(SLACK_SPEF)
read_spef -corner fast $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# Read the nets, and the figures of an earlier run where one is given
set stream [open $::env(SLACK_NETS)]
set names [regexp -all -inline {\S+} [read $stream]]
close $stream
set before {}
if {[info exists ::env(SLACK_BEFORE)]} {
    set stream [open $::env(SLACK_BEFORE)]
    while {[gets $stream line] >= 0} {
        if {[llength $line] == 3 && ![string match #* $line]} {
            dict set before [lindex $line 0] [lrange $line 1 2]
        }
    }
    close $stream
}

# Find the worst setup and hold slack of the paths through each net; a net
# that no timed path crosses, such as a tie net, gets a dash
proc worst {net kind corner} {
    set paths [find_timing_paths -through $net -path_delay $kind -corner $corner]
    if {![llength $paths]} {
        return -
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

set block [ord::get_db_block]
set report [open $::env(SLACK_REPORT) w]
if {[dict size $before]} {
    puts $report [format "# %-40s %12s %12s %12s %12s" net setup_before setup_after hold_before hold_after]
} else {
    puts $report "# net setup hold (ps)"
}
foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        if {[dict size $before] || [$block findNet $name] ne "NULL"} {
            puts "net slack: the timer finds no net $name"
            exit 1
        }
        puts $report "$name new new"
        continue
    }
    set setup [worst $net max slow]
    set hold [worst $net min fast]
    if {[dict size $before]} {
        lassign [expr {[dict exists $before $name] ? [dict get $before $name] : {- -}}] setup_before hold_before
        puts $report [format "  %-40s %12s %12s %12s %12s" $name $setup_before $setup $hold_before $hold]
    } else {
        puts $report "$name $setup $hold"
    }
}
close $report
puts "net slack: wrote $::env(SLACK_REPORT)"
