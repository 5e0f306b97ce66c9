# Trial global route of the placed top

foreach lib $::env(CONGESTION_LIBS) {
    read_liberty $lib
}
read_db $::env(CONGESTION_ODB)
read_sdc $::env(CONGESTION_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
source $::env(MXU_FLOORPLAN_TCL)

# Same layers and margins as the flow's global route
source $::env(MXU_FLOW)/fastroute.tcl
# The router writes its markers only when some edge stays over capacity, so
# a file left by an earlier run must not be read as this run's
file delete -force $::env(CONGESTION_REPORT).markers
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT).markers
if {![file exists $::env(CONGESTION_REPORT).markers]} {
    set empty [open $::env(CONGESTION_REPORT).markers w]
    close $empty
    puts "congestion: the router left no gcell edge over capacity"
}

# Name the floorplan region that holds a point
proc region_of {x y} {
    lassign $::floorplan(die) x0 y0 x1 y1
    lassign $::floorplan(tile,0) tile_x
    if {$x < $tile_x} {
        return control
    }
    foreach {name span} [list spine_a $::floorplan(spine,a) spine_b $::floorplan(spine,b) middle $::floorplan(middle)] {
        lassign $span low high
        if {$y >= $low && $y <= $high} {
            return $name
        }
    }
    return over_tiles
}

# Sum the overflow of the crowded gcell edges by region
set markers [open $::env(CONGESTION_REPORT).markers]
set overflow {}
set edges {}
set worst {}
while {[gets $markers line] >= 0} {
    if {[regexp {usage:([0-9]+) congestion:([0-9]+)} $line -> usage excess]} {
        set current $excess
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        dict incr overflow $region $current
        dict incr edges $region
        lappend worst [list $current $region $x0 $y0]
    }
}
close $markers

set report [open $::env(CONGESTION_REPORT) w]
puts $report "# trial global route of the placed top: gcell edges over the adjusted capacity, by region"
puts $report [format "%-12s %6s %9s" region edges overflow]
foreach region {control spine_a middle spine_b over_tiles} {
    set count [expr {[dict exists $edges $region] ? [dict get $edges $region] : 0}]
    set excess [expr {[dict exists $overflow $region] ? [dict get $overflow $region] : 0}]
    puts $report [format "%-12s %6d %9d" $region $count $excess]
}
puts $report "\n# worst edges: tracks over, region, x, y"
foreach row [lrange [lsort -integer -decreasing -index 0 $worst] 0 9] {
    puts $report [format "%4d %-12s %9.2f %9.2f" {*}$row]
}

# Time the placement on the wires of the trial route, by their layers
estimate_parasitics -global_routing
puts $report "\n# slow corner, global route parasitics, ideal clock; times in ps"
puts $report "setup_wns [format %.1f [worst_slack -max]]"
puts $report "setup_tns [format %.1f [total_negative_slack -max]]"
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
