# Timing of a level after the clock tree

# Read both corners: setup is judged at the slow one, hold at the fast one
define_corners slow fast
foreach lib $::env(TIMING_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TIMING_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)

# Read an extracted file before the constraints as well as after them. The
# port budgets count from the register nearest the mean clock arrival, which
# sign-off picks on the extracted wires.
set parasitics $::env(TIMING_PARASITICS)
if {$parasitics ni {placement global_routing}} {
    if {![file exists $parasitics]} {
        puts "route timing: no parasitics file $parasitics"
        exit 1
    }
    read_spef -corner slow $parasitics
    read_spef -corner fast $parasitics
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# Take parasitics from placement, the global routes or an extracted file,
# which is read for each corner alone
if {$parasitics eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {![grt::have_routes]} {
        source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
        global_route
    }
    estimate_parasitics -global_routing
} else {
    read_spef -corner slow $parasitics
    read_spef -corner fast $parasitics
}

# Clock arrival at the registers, from the tree's root to each clock pin
set block [ord::get_db_block]
set latencies {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && abs($arrival) < 1e20} {
        lappend latencies $arrival
    }
}
set gates 0
set gates_clocked 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            incr gates_clocked
        }
    }
}

# Cells and area without fill, taps and decaps
set cells 0
set area 0.0
set units [$block getDefUnits]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match {*FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]

# Find the worst slew and load against their limits, with the scan enable's
# case analysis lifted. The router's timer gives a net that case analysis
# holds constant no slew, while sign-off still reads one there, so the
# branches of the scan enable would otherwise go unseen.
proc worst_limit {kind} {
    with_output_to_variable text [list report_check_types -$kind -digits 4]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin limit value slack]} {
            return [list $pin $limit $value $slack]
        }
    }
    puts "route timing: no $kind line in the timer's report"
    exit 1
}
set held [get_ports -quiet scan_en]
if {[llength $held]} {
    unset_case_analysis $held
}
set worst_slew [worst_limit max_slew]
set worst_load [worst_limit max_capacitance]
if {[llength $held]} {
    set_case_analysis 0 $held
}

set report [open $::env(TIMING_REPORT) w]
puts $report "# parasitics: [file tail $parasitics]; times in ps"
puts $report [format "setup_wns_slow %.1f" [worst_slack -max -corner slow]]
puts $report [format "setup_tns_slow %.1f" [total_negative_slack -max -corner slow]]
puts $report [format "hold_wns_fast %.1f" [worst_slack -min -corner fast]]
puts $report [format "hold_tns_fast %.1f" [total_negative_slack -min -corner fast]]
puts $report [format "hold_wns_slow %.1f" [worst_slack -min -corner slow]]
puts $report [format "clock_latency_slow %.1f to %.1f, spread %.1f" [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies] [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
puts $report [format "max_slew %.1f of %.1f at %s" [lindex $worst_slew 2] [lindex $worst_slew 1] \
    [lindex $worst_slew 0]]
puts $report [format "max_capacitance_ff %.2f of %.2f at %s" [lindex $worst_load 2] [lindex $worst_load 1] \
    [lindex $worst_load 0]]
puts $report "clock_gates $gates_clocked of $gates on the clock"
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $area / $core_area}]]
close $report

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_clock_latency
