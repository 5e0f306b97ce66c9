# Tile repair on global routes

global_route -start_incremental
estimate_parasitics -global_routing

# Repair slew and capacitance, then setup and hold, with delay cells for hold
repair_design_helper
source $::env(TILE_FLOW)/hold_cells.tcl
repair_timing_helper

# Legalize and route the changed nets again
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
