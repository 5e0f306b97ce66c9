# Block views for the level above

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Time a routed block by its built tree and extracted parasitics, a placed
# one by ideal clocks and placement estimates
if {[info exists ::env(VIEW_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
} else {
    read_sdc $::env(VIEW_SDC)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}

# Write the timing view of this corner, and the abstract once
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
