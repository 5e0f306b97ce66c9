# Port timing of the routed tile

foreach name {PORTS_LIBS PORTS_NETLIST PORTS_SPEF PORTS_SDC PORTS_TOP PORTS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port timing: FAIL $name is not set"
        exit 1
    }
}

# Read one corner's cells, the netlist and its parasitics
foreach library $::env(PORTS_LIBS) {
    read_liberty $library
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORTS_SPEF)
report_parasitic_annotation

# Time every port from the clock pin's own edge, as a timing view does: no
# uncertainty, no port delay and no reference to the registers' mean arrival
set clock [lindex [all_clocks] 0]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set clock_ports [lmap source [get_property $clock sources] {get_full_name $source}]
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend inputs $port
    }
}
unset_input_delay $inputs
unset_output_delay [all_outputs]
set_input_delay 0 -clock $clock $inputs
set_output_delay 0 -clock $clock [all_outputs]
set period [get_property $clock period]

# Write the worst slack of each port and edge, or none where no path exists
proc port_slack {port direction edge delay} {
    if {$direction eq "in"} {
        set paths [find_timing_paths -${edge}_from $port -path_delay $delay]
    } else {
        set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
    }
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

set report [open $::env(PORTS_REPORT) w]
puts $report "period $period"
set count 0
foreach {direction ports} [list in $inputs out [all_outputs]] {
    foreach port $ports {
        foreach edge {rise fall} {
            set max [port_slack $port $direction $edge max]
            set min [port_slack $port $direction $edge min]
            puts $report "port [get_full_name $port] $direction $edge $max $min"
        }
        incr count
    }
}
close $report
puts "port timing: $count ports written to $::env(PORTS_REPORT)"
