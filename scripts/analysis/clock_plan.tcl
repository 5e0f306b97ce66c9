# Clock insertion delay of the routed top, by tap, at one corner

# Reads the routed top with one corner's libraries and the tile's timing view
# of that corner, and the extracted parasitics, and prints the late arrival
# of the clock at the top's registers (by the tap that clocks them), at the
# tiles' clock pins, and at the tiles' registers, which is a pin's arrival
# plus the insertion delay that the tile's view gives. It also prints the
# mean clock arrival that sign-off's port budgets count from. Run it once a
# corner, so that no delay of another corner mixes in.
set corner $::env(PLAN_CORNER)
define_corners $corner
foreach lib $::env(PLAN_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(PLAN_ODB)
read_spef -corner $corner $::env(PLAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PLAN_SDC)
set_propagated_clock [all_clocks]

set view [lsearch -inline -glob $::env(PLAN_LIBS) *mxu_tile_*.lib]
set file [open $view]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> insertion]} {
    puts "clock plan: no insertion delay in $view"
    exit 1
}

source $::env(MXU_FLOW)/clock_report.tcl
set arrivals [clock_arrivals $corner]
if {[dict size $arrivals] == 0} {
    puts "clock plan: no clock arrivals"
    exit 1
}
puts "clock plan: $corner corner, late arrival in ps: sinks, min, mean, max"
foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    puts [format "clock plan: %-24s %5d %7.1f %7.1f %7.1f" $key [llength $times] \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
    if {[lindex $key 1] eq "tile"} {
        set registers [lmap time $times {expr {$time + $insertion}}]
        puts [format "clock plan: %-24s %5d %7.1f %7.1f %7.1f" "[lindex $key 0] tile-registers" [llength $times] \
            [tcl::mathfunc::min {*}$registers] [mean $registers] [tcl::mathfunc::max {*}$registers]]
    }
}
puts [format "clock plan: tile insertion delay %.1f" $insertion]
puts [format "clock plan: mean clock arrival (sign-off's, midway between early and late) %.1f" \
    [mean_clock_arrival clk]]
