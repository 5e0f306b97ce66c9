# Flat timing of the top and its tiles

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
puts "flat timing: mode $mode, corner $corner"

# Read the cells and both levels, and link the top with every tile inside
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mxu
set tiles [get_cells -filter "ref_name == mxu_tile" *]
puts "flat timing: [llength $tiles] tiles linked from $::env(FLAT_TILE_NETLIST)"
if {[llength $tiles] == 0} {
    puts "flat timing: FAIL no tile instance in $::env(FLAT_TOP_NETLIST)"
    exit 1
}

# Read the parasitics of the top and of each tile instance
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF)] {
    if {![file exists $spef]} {
        puts "flat timing: FAIL no parasitics $spef"
        exit 1
    }
}
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}
puts "flat timing: parasitics from $::env(FLAT_TOP_SPEF) and, in each tile, $::env(FLAT_TILE_SPEF)"
report_parasitic_annotation

# Apply the top's constraints of this mode. With clock trees built, the port
# budgets count from the registers' mean clock arrival, as in sign-off.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
    puts "flat timing: propagated clocks"
} else {
    puts "flat timing: note: ideal clocks, since the layouts have no clock tree"
}

# Report the worst paths and the worst slacks
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat timing: %s %s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
puts [format "FIGURE flat_setup_slack_%s_%s_ps %.1f" $mode $corner $setup]
puts [format "FIGURE flat_hold_slack_%s_%s_ps %.1f" $mode $corner $hold]
if {$setup < 0 || $hold < 0} {
    puts "flat timing: FAIL $mode $corner"
} else {
    puts "flat timing: PASS $mode $corner"
}
