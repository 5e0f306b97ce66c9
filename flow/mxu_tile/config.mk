# Lane tile flow settings

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# Chains by place, cut by x. Ordered by clock gate as in the top, the chains
# took the tile's hold cells from 1,099 to 550, but the setup slack that the
# hold repair no longer took left the dot-product stages 65 ps apart after
# routing, against the limit of 60 (41.6 ps by place).
export SCAN_ORDER = place
export TNS_END_PERCENT = 100

# Clock tree on the tile's own clk pin, then repair with the constraints read again
export PRE_CTS_TCL = $(TILE_FLOW)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/clock_tree_repair.tcl

# Repair setup to 80 ps of slack. This lifts the stages that synthesis left
# slowest toward the others, and without it the routed stage slacks came out
# 56 ps apart against the limit of 60. Repair hold to 15 ps at the fast
# corner. Routing takes about 2 ps of that, and flat timing of the top reads
# hold inside a tile some 5 ps worse than the tile alone.
export SETUP_SLACK_MARGIN = 80
export HOLD_SLACK_MARGIN = 15

# Routing, with antenna repair after global and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Run settings
export NUM_CORES = 4
