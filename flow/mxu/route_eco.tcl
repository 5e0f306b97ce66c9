# Route repair of the last violations

# Mend the nets that break a slew limit, and route the touched nets and those
# at the router's last markers anew, with the rest of the wiring in place.
# The flow's repair on global routes is skipped, and it leaves nets under
# case analysis alone, such as the branches of the scan enable, which
# sign-off holds to the limits all the same.
set block [ord::get_db_block]
set markers $::env(REPORTS_DIR)/5_route_drc.rpt
set strong_cell BUFx12f_ASAP7_75t_R
set repeater_cell BUFx8_ASAP7_75t_R

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
}

# Time on the extraction of this layout where one is given (ECO_SPEF), else
# on estimates from the placement
global_route -start_incremental
if {[info exists ::env(ECO_SPEF)]} {
    read_spef $::env(ECO_SPEF)
} else {
    estimate_parasitics -placement
}

# Read the constraints again, so that the port budgets count from the
# register nearest the mean clock arrival on these parasitics, as sign-off
# picks it on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(MXU_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(ROUTER_HOOKS)/repair_settings.tcl

# Note every cell's place and master before the repairs
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $states
}
set before [cell_states]

# Find the nets over their slew limit with the scan enable free. The
# branches of the scan enable are constant in the functional mode, so no
# earlier repair timed their routed wires; where the clock tree copied a
# clock gate to a far region, its test enable pin hangs on a branch beside
# the original gate.
proc slow_nets {} {
    with_output_to_variable violators {report_check_types -max_slew -violators}
    set slow {}
    foreach line [split $violators "\n"] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin]} {
            dict set slow [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
        }
    }
    return $slow
}
unset_case_analysis [get_ports scan_en]
set slow [slow_nets]

# Buffer those nets along their wires, with every other net held as it is
if {[dict size $slow] > 0} {
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $slow [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach net $held {
        $net setDoNotTouch 0
    }
    puts "route repair: [dict size $slow] nets over their slew limit buffered along their wires"
    set slow [slow_nets]
}
set_case_analysis 0 [get_ports scan_en]

# Give a net with many loads a strong driver, and a long net with few a
# repeater half way
set touched {}
foreach name [dict keys $slow] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
    if {[llength $loads] >= 4 && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        replace_cell [[$driver getInst] getName] $strong_cell
        puts "route repair: $name, [llength $loads] loads, driver now $strong_cell"
    } else {
        lassign [location_of $driver] x0 y0
        lassign [location_of [lindex $loads 0]] x1 y1
        set pins [lmap load $loads {string cat [[$load getInst] getName] / [[$load getMTerm] getName]}]
        insert_buffer -buffer_cell $repeater_cell -load_pins $pins \
            -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -buffer_name slew_repeater -net_name slew_repeater
        puts "route repair: $name, [llength $loads] loads, repeater half way"
    }
    dict set touched $name 1
}

# Repair hold on the same parasitics to the flow's margin, since stronger
# drivers also speed up short paths. The routing step clears the flow's
# HOLD_SLACK_MARGIN, which the top's settings give as 5 ps.
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 5}]
source $::env(MXU_FLOW)/hold_cells.tcl
repair_timing -hold -hold_margin $hold_margin

# Legalize the new cells, and collect the nets of new, resized and moved cells
detailed_placement
dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}

# Add the nets at the router's markers
detailed_route -check_only -output_drc $markers
set report [open $markers]
while {[gets $report line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set touched $name 1
            }
        }
    }
}
close $report
puts "route repair: [dict size $touched] nets to route anew"

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Stop after five minutes: on this top the last few markers move about the
# crowded corner of the control region rather than go away
detailed_route -output_drc $markers -verbose 1 -droute_time_limit 300
