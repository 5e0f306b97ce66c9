# Tile repair after the clock tree

# Read the constraints again now that the tree is built: the port budgets
# then count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/spares_lock.tcl
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one, hold with the
# kit's delay cells too
source $::env(TILE_FLOW)/hold_cells.tcl
repair_timing_helper

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
