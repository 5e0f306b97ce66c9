# Port timing of a routed level, or of a level's timing view in a wrapper
#
# Every port is timed from the clock pin's own edge, as a timing view is: no
# uncertainty and no port delay. The parasitics are read where given (a
# layout); a view in its wrapper has none.

foreach name {PORTS_LIBS PORTS_NETLIST PORTS_SDC PORTS_TOP PORTS_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port timing: FAIL $name is not set"
        exit 1
    }
}

# Read one corner's cells or views, the netlist and its parasitics
foreach library $::env(PORTS_LIBS) {
    read_liberty $library
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PORTS_SPEF)] && $::env(PORTS_SPEF) ne ""} {
    read_spef $::env(PORTS_SPEF)
    report_parasitic_annotation
}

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

# Conditions off the ideal point: a slew at every data input, a load at every output
if {[info exists ::env(PORTS_INPUT_SLEW)] && $::env(PORTS_INPUT_SLEW) ne ""} {
    set_input_transition $::env(PORTS_INPUT_SLEW) $inputs
}
if {[info exists ::env(PORTS_LOAD)] && $::env(PORTS_LOAD) ne ""} {
    set_load $::env(PORTS_LOAD) [all_outputs]
}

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
puts $report "period $period"
set count 0
foreach {direction ports} [list in $inputs out [all_outputs]] {
    foreach port $ports {
        foreach edge {rise fall} {
            set max [port_slack $port $edge max]
            set min [port_slack $port $edge min]
            puts $report "port [get_full_name $port] $direction $edge $max $min"
        }
        incr count
    }
}
close $report
puts "port timing: $count ports written to $::env(PORTS_REPORT)"
