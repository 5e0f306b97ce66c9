# Qena-MXU build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Kit views that scripts outside the flow read
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: help FORCE
help:
	@echo "make synth-tile      synthesize the lane tile"
	@echo "make place-tile      floorplan, scan and place the tile, with timing and a picture"
	@echo "make ci-tile         the tile through global placement, its checks and equivalence"
	@echo "make views-tile      LEF and Liberty views of the placed tile"
	@echo "make synth-top       synthesize the top with the tile as a hardened block"

FORCE:

include tools/tools.mk
include flow/mxu_tile/rules.mk

# Top synthesis, with each tile a hardened block
TOP_SYNTH := $(PROJECT_ROOT)/build/synth/mxu
TOP_SDC := constraints/mxu.func.sdc
TOP_RTL = $(sort $(wildcard rtl/*.sv))

# The placed tile's slow view gives the tile's port timing, once it exists;
# without it synthesis guesses times at the black box.
TOP_TILE_VIEW = $(wildcard $(TILE_BUILD)/views/mxu_tile_slow.lib)

.PHONY: synth-top
synth-top: $(TOP_SYNTH)/mxu.v

$(PROJECT_ROOT)/build/stamps/synth-top.in: FORCE
	@flow/common/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_VIEW) tools/synth.tcl "$(SYNTH_LIBS)" "$(SYNTH_DONT_USE)"

$(TOP_SYNTH)/mxu.v: $(PROJECT_ROOT)/build/stamps/synth-top.in
	$(call synthesize,$(TOP_SYNTH),mxu,$(TOP_RTL),mxu_tile,$(TOP_SDC),$(TOP_TILE_VIEW))
	python3 flow/common/cell_summary.py $(TOP_SYNTH)/cells.txt | tee $(TOP_SYNTH)/counts.txt
	mkdir -p $(PROJECT_ROOT)/build/mxu/synth
	cp $@ $(PROJECT_ROOT)/build/mxu/synth/mxu.v

# Top level floorplan and placement
-include flow/mxu/rules.mk
