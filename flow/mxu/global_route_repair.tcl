# Repair on global routes

# The flow's own repair at this step also buffers every net for the coupling
# that it foresees on long wires, which no limit asks for; on this top that
# was 59,000 buffers and rows filled past 100%. So the flow's repair is
# skipped, and only setup and hold are repaired here, without the finish of
# setup repair, which may change the clock tree.
global_route -start_incremental
estimate_parasitics -global_routing

# Balance the clock's taps again on the global routes' parasitics
# (flow/mxu/clock_balance.tcl), before hold is repaired against them
set ::balance_estimate -global_routing
source $::env(MXU_FLOW)/clock_balance.tcl

# Read the constraints again, so that the port budgets count from the
# register nearest the mean clock arrival on these parasitics and not from
# the one picked on the placement's estimates
set ::clock_tree_built 1
read_sdc $::env(MXU_SDC_FILE)
set_propagated_clock [all_clocks]

# On global routes the wires are known, and setup repair gives the slack
# beyond its target to area and power (tools/repair_settings.tcl)
set ::spend_slack 1
source $::env(ROUTER_HOOKS)/repair_settings.tcl
estimate_parasitics -global_routing
clock_report
clock_report fast
source $::env(MXU_FLOW)/hold_cells.tcl
source $::env(MXU_FLOW)/port_delays.tcl
set ::env(SKIP_LAST_GASP) 1
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
