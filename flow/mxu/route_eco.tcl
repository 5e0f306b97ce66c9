# Route repair of the last violations

# Route the nets of the markers that detailed routing left anew, with the
# rest of the wiring in place. Each round starts from the markers of the
# last, and the rounds stop when none is left or after four.
set markers $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
for {set round 1} {$round <= 4} {incr round} {
    detailed_route -check_only -output_drc $markers
    set nets {}
    set report [open $markers]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                    dict set nets $name 1
                }
            }
        }
    }
    close $report
    puts "route repair: round $round, [dict size $nets] nets at the markers"
    if {[dict size $nets] == 0} {
        break
    }

    # Take up every wire of the marked nets and route them again
    global_route -start_incremental
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $markers -verbose 1
}
