# Hold paths of the top by kind

# Read the fast corner alone, the tiles by their fast timing view
define_corners fast
foreach library $::env(HOLD_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) eq "placement"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -signal -layers {M4 M5}
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef $::env(HOLD_SPEF)
}

# Collect the tiles' data inputs
set block [ord::get_db_block]
set tile_pins {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
                lappend tile_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
puts "hold paths: [llength $tile_pins] tile inputs"

# Write the 20 worst paths of each kind with their clock paths
set out $::env(HOLD_OUT)
set spine_outputs [get_pins -of_objects [get_cells -hierarchical gen_spine*] -filter "direction == output"]
report_checks -path_delay min -from $spine_outputs -to [get_pins $tile_pins] -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out/spine_to_tile.txt
report_checks -path_delay min -from [get_ports fab_in*] -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out/fab_in_to_stage.txt
report_checks -path_delay min -to [get_ports fab_out*] -group_path_count 20 \
    -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out/stage_to_fab_out.txt

# Write every register input's hold slack, for the count by module
set report [open $out/register_inputs.txt w]
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
    puts $report "[get_full_name $pin] [get_property $pin slack_min]"
}
close $report
puts "hold paths: written to $out"
