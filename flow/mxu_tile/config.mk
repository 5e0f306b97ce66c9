# Lane tile flow settings

export TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_FLOW)/../..)
TILE_BUILD ?= $(PROJECT_ROOT)/build/mxu_tile

export DESIGN_NAME = mxu_tile
export DESIGN_NICKNAME = mxu_tile
export PLATFORM = asap7
export WORK_HOME = $(TILE_BUILD)/orfs
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Netlist and constraints from synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/build/synth/mxu_tile/mxu_tile.v
export SYNTH_NETLIST_FILES = $(VERILOG_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/mxu_tile.func.sdc
export TILE_SDC_FILE = $(SDC_FILE)

# Libraries: low and regular threshold, slow and fast corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Floorplan: outline and pin places come from floorplan.py
include $(TILE_BUILD)/floorplan/floorplan.mk
export TILE_FLOORPLAN_TCL = $(TILE_BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(TILE_FLOW)/tapcell.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Routing layers of the tile; M6 and up belong to the top
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/global_place_hook.tcl

# Spare cells, added after global placement (flow/mxu_tile/spares.mk)
include $(TILE_FLOW)/spares.mk
export SPARE_MIX = $(TILE_SPARE_MIX)
export SPARE_PITCH = $(TILE_SPARE_PITCH)
export SPARE_COVER = $(TILE_SPARE_COVER)
export SPARE_CLOCK = clk

# Scan chains by clock gate, as in the top: each chain links the flops of one
# gate's branch, so few links cross between branches of the tree, and hold
# repair on the chains needs tens of cells where chains by place needed 550
export SCAN_ORDER = clock
export TNS_END_PERCENT = 100

# Clock tree on the tile's own clk pin, with the options of tools/tools.mk,
# then repair with the constraints read again
export CTS_ARGS = $(TILE_CTS_ARGS)
export PRE_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/clock_tree_repair.tcl

# Repair setup to 80 ps of slack, which lifts the slowest stages before the
# stage balance, and hold to 15 ps at the fast corner. Routing takes about
# 2 ps of that, and flat timing of the top reads hold inside a tile some 5 ps
# worse than the tile alone.
export SETUP_SLACK_MARGIN = 80
export HOLD_SLACK_MARGIN = 15

# Repair on global routes in the tile's own step, with delay cells for hold
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/global_route_repair.tcl

# Routing, with antenna repair after global and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Run settings
export NUM_CORES = 4
