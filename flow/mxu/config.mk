# Top layout settings

export MXU_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MXU_ROOT := $(abspath $(MXU_FLOW)/../..)
MXU_BUILD ?= $(MXU_ROOT)/build/mxu
MXU_TILE_VIEWS ?= $(MXU_ROOT)/build/mxu_tile/views
MXU_TILE_GDS ?= $(MXU_ROOT)/build/mxu_tile/final/mxu_tile.gds

export DESIGN_NAME = mxu
export DESIGN_NICKNAME = mxu
export PLATFORM = asap7
export WORK_HOME = $(MXU_BUILD)/orfs
export FLOW_COMMON = $(MXU_ROOT)/flow/common
export SDC_FILE = $(MXU_ROOT)/constraints/mxu.func.sdc

# Libraries: low and regular threshold cells, and the tile's timing views, at
# the slow and fast corners. These are the views that sign-off, the top's own
# views and the hand-off read: the tile's models as the layout tool writes
# them, anchored to the sign-off timer (runs/handoff-views.rst).
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(MXU_TILE_VIEWS)/mxu_tile.lef
export ADDITIONAL_LIBS = $(MXU_TILE_VIEWS)/mxu_tile_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MXU_TILE_VIEWS)/mxu_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MXU_TILE_VIEWS)/mxu_tile_fast.lib

# Floorplan: outline, tile slots, fences, pin spans and grid numbers come from floorplan.py
include $(MXU_BUILD)/floorplan/floorplan.mk
export MXU_FLOORPLAN_TCL = $(MXU_BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(MXU_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(MXU_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(MXU_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(MXU_FLOW)/regions.tcl
export PDN_TCL = $(MXU_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MXU_FLOW)/bus_band.tcl

# Rows stop a row height short of the tiles' long edges, and the gaps between
# tile columns lose their rows altogether.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.27

# Routing layers of the top; M8 and M9 carry the supply mesh alone
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(MXU_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(MXU_FLOW)/fastroute.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(MXU_FLOW)/global_route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(MXU_FLOW)/route_eco.tcl

# Wire estimates
export LAYER_PARASITICS_FILE = $(MXU_FLOW)/parasitics.tcl

# Placement. The top's own chains are scan_in[3:0]; the higher scan ports
# belong to the tiles.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(ROUTER_HOOKS)/repair_settings.tcl
export PRE_RESIZE_TCL = $(ROUTER_HOOKS)/repair_settings.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_place_hook.tcl
export SCAN_CLOCK_REGIONS = $(MXU_FLOW)/clock_regions.tcl
export SCAN_CHAINS = 4
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(MXU_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100

# Spare cells by clock region, added after global placement (flow/mxu/spares.mk)
include $(MXU_FLOW)/spares.mk
export SPARE_MIX = $(TOP_SPARE_MIX)
export SPARE_PITCH = $(TOP_SPARE_PITCH)
export SPARE_COVER = $(TOP_SPARE_COVER)
export SPARE_CLOCK = clk
export SPARE_REGIONS = 1

# Clock tree: a trunk from the west clock pin to a tap at each spine column,
# the control region, the middle channel and the fabric stage, and taps of
# their own for the registers at the data ports, with trees below the taps
# and clock gates. Each tap clocks its tiles' pins earlier than its registers
# by the tiles' insertion delay; the taps are balanced again on the global
# routes (flow/mxu/clock_balance.tcl). Hold is repaired to 5 ps at
# the fast corner. The tiles' inputs, which flat timing reads some 5 ps worse
# than the timing view, keep 50 ps of hold slack from their clocks alone, and
# the last repair works on parasitics equal to sign-off's.
export MXU_SDC_FILE = $(SDC_FILE)
export MXU_CLOCK_SKEW = 40
# The taps are balanced at the fast corner (flow/mxu/clock_balance.tcl).
# Those of port input registers aim this much earlier than the mean of all
# registers and those of port output registers this much later, at the
# slow corner, where the offsets are largest; sign-off holds every port
# register within 50 ps of the mean at every corner
export MXU_BALANCE_CORNER = fast
export MXU_PORT_EARLY = 36
export MXU_PORT_LATE = 20
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 0

# Final report and GDS. The tile's routed GDS fills each of its instances.
export PRE_FINAL_REPORT_TCL = $(MXU_FLOW)/final_report.tcl
export ADDITIONAL_GDS = $(MXU_TILE_GDS)

# Run settings
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 0
