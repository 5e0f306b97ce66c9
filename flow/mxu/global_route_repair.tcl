# Repair on global routes

# The flow's own repair at this step also buffers every net for the coupling
# that it foresees on long wires, which no limit asks for; on this top that
# was 59,000 buffers and rows filled past 100%. So the flow's repair is
# skipped, and only setup and hold are repaired here, without the finish of
# setup repair, which may change the clock tree.
global_route -start_incremental
estimate_parasitics -global_routing
source $::env(MXU_FLOW)/hold_cells.tcl
set ::env(SKIP_LAST_GASP) 1
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
