# Port timing of a routed block by the sign-off timer, for its timing views
#
# Every port is ideal: zero slew at the inputs and the clock pin (the
# constraints come without their driving cells), the constraints' load at the
# outputs, no uncertainty, and no port delay other than zero on the clock
# pin's own edge. Writes for each port and edge the worst late and early
# slack, or none where no path exists.

foreach name {PORTS_LIBS PORTS_NETLIST PORTS_SPEF PORTS_SDC PORTS_TOP PORTS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port timing: FAIL $name is not set"
        exit 1
    }
}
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

# The worst slack of a port and edge over every path through it: the slack of
# the port's own vertex, which the timer keeps for each transition after one
# update (a search from each port in turn took 150 ms a port on the top)
proc port_slack {port edge delay} {
    # A port held by case analysis starts no path, though its vertex reads 0
    set value [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    if {$value in {0 1}} {
        return none
    }
    set slack [get_property $port slack_${delay}_${edge}]
    if {$slack eq "" || abs($slack) > 1e20} {
        return none
    }
    # The vertex of a port that starts or ends no path (an unread input) also
    # reads 0: a search settles those
    if {$slack == 0} {
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -${edge}_from $port -path_delay $delay]
        } else {
            set paths [find_timing_paths -${edge}_to $port -path_delay $delay]
        }
        if {[llength $paths] == 0} {
            return none
        }
    }
    return [format %.3f $slack]
}

set report [open $::env(PORTS_REPORT) w]
puts $report "period [get_property $clock period]"
set count 0
foreach {direction ports} [list in $inputs out [all_outputs]] {
    foreach port $ports {
        foreach edge {rise fall} {
            puts $report "port [get_full_name $port] $direction $edge [port_slack $port $edge max] [port_slack $port $edge min]"
        }
        incr count
    }
}
close $report
puts "port timing: $count ports written to $::env(PORTS_REPORT)"
