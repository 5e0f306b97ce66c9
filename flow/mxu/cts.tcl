# Top clock tree stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# Straighten the fabric bus before the tree, in its band as the floorplan
# script lays it now
source $::env(MXU_FLOW)/bus_band.tcl
source $::env(MXU_FLOW)/bus_buffers.tcl
detailed_placement

# Fix the spares in place
source $::env(FLOW_COMMON)/spares_lock.tcl

# Estimate clock wires as M5, where the trees are routed
set_wire_rc -clock -layer M5

# Build the trunk and taps, then the trees behind the clock gates, then
# those below the taps. Built in this order, each tap's tree sees the time
# behind its gates and its tiles' insertion delay from their timing view, and
# clocks the tile pins that much earlier than its registers.
source $::env(MXU_FLOW)/clock_trunk.tcl
clock_tree_synthesis -clk_nets $::clock_gate_nets -max_skew $::env(MXU_CLOCK_SKEW) {*}$::env(TOP_CTS_ARGS)
clock_tree_synthesis -clk_nets $::clock_tap_nets -max_skew $::env(MXU_CLOCK_SKEW) {*}$::env(TOP_CTS_ARGS)
estimate_parasitics -placement

# Balance each tap to its tiles, and the port registers' taps to the mean
# of all registers (flow/mxu/clock_balance.tcl)
source $::env(MXU_FLOW)/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
clock_report
clock_report fast

# Read the constraints again now that the tree is built: the port budgets
# then count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/spares_lock.tcl
read_sdc $::env(MXU_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(ROUTER_HOOKS)/repair_settings.tcl
estimate_parasitics -placement

# Repair the scan enable's branches for slew and load. The functional
# constraints hold it constant, so no repair sees them, but sign-off holds
# every net to the limits; the margins cover the step from estimates to
# extracted wires.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one. The finish of
# setup repair is left out because it may change the clock tree: on global
# routes it unbalanced the taps, and the repair was taken back after two
# minutes. Setup repair here sizes cells but adds and removes no buffers:
# timed on the placement's estimates, which run some 30% light on the long
# nets, it once rebuilt 1,814 buffers of the buses into 3,692 smaller ones,
# which left the load bus 692 ps short on the global routes and crowded
# spine B past what the router could finish. The global route's repair,
# which sees the wires, buffers instead.
source $::env(MXU_FLOW)/hold_cells.tcl
# The data inputs' port buffers become delay cells where their registers
# need it (flow/mxu/port_delays.tcl)
source $::env(MXU_FLOW)/port_delays.tcl
set ::env(SKIP_LAST_GASP) 1
repair_timing_helper -skip_buffering -skip_buffer_removal
detailed_placement
check_placement -verbose
clock_report

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
