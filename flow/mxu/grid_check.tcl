# Supply grid connectivity of the top

read_db $::env(GRID_ODB)
set report [open $::env(GRID_REPORT) w]
foreach net {VDD VSS} {
    puts $report "$net [expr {[check_power_grid -net $net] ? "connected" : "open"}]"
}
close $report
