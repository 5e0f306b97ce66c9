# Top level build rules

TOP_CONFIG := $(PROJECT_ROOT)/flow/mxu/config.mk
TOP_BUILD := $(PROJECT_ROOT)/build/mxu
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/mxu/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_NETLIST ?= $(TOP_SYNTH)/mxu.v
TOP_FLOW_SETTINGS = $(TOP_CONFIG) tools/tools.mk "$(PNR_DONT_USE)"

# Tile views, which the tile's rules make with its slow Liberty; another folder
# with the same files can stand in for them
TOP_TILE_VIEWS ?= $(PROJECT_ROOT)/build/mxu_tile/views
export MXU_TILE_VIEWS := $(abspath $(TOP_TILE_VIEWS))
TILE_VIEW_FILES = $(MXU_TILE_VIEWS)/mxu_tile.lef $(MXU_TILE_VIEWS)/mxu_tile_slow.lib $(MXU_TILE_VIEWS)/mxu_tile_fast.lib
TOP_TIMING_LIBS = $(SYNTH_LIBS) $(MXU_TILE_VIEWS)/mxu_tile_slow.lib
TOP_LEFS = $(ASAP7_LEFS) $(MXU_TILE_VIEWS)/mxu_tile.lef
TOP_POWER_LIBS = $(subst _SS_,_TT_,$(SYNTH_LIBS)) $(MXU_TILE_VIEWS)/mxu_tile_slow.lib

# Power of one tile for the drop estimate: its placed cells at the typical
# corner with a fifth of the inputs switching, until sign-off gives the real one
TOP_TILE_POWER ?= 0.018

.PHONY: floorplan-top place-top

floorplan-top: $(TOP_BUILD)/floorplan/power_sources.toml $(TOP_BUILD)/reports/grid.txt \
	$(TOP_BUILD)/reports/floorplan_ir.txt $(TOP_BUILD)/floorplan.png
place-top: $(TOP_BUILD)/reports/global_place.txt $(TOP_BUILD)/reports/congestion.txt \
	$(TOP_BUILD)/reports/place.txt $(TOP_BUILD)/reports/density.txt $(TOP_BUILD)/reports/place_ir.txt \
	$(TOP_BUILD)/place.png

# Outline, tile slots, fences, pin spans and grid numbers
$(TOP_STAMPS)/outline.in: $(TOP_NETLIST) $(MXU_TILE_VIEWS)/mxu_tile_slow.lib FORCE
	@flow/common/stamp.sh $@ $(TOP_NETLIST) $(MXU_TILE_VIEWS)/mxu_tile.lef flow/mxu/floorplan.py

$(TOP_BUILD)/floorplan/floorplan.mk: $(TOP_STAMPS)/outline.in
	mkdir -p $(TOP_BUILD)/floorplan
	python3 flow/mxu/floorplan.py --tech-lef $(word 1,$(ASAP7_LEFS)) --cell-lef $(wordlist 2,9,$(ASAP7_LEFS)) \
		--tracks $(ASAP7_DIR)/openRoad/make_tracks.tcl --block-lef $(MXU_TILE_VIEWS)/mxu_tile.lef \
		--netlist $(TOP_NETLIST) --out $(TOP_BUILD)/floorplan | tee $(TOP_BUILD)/floorplan/summary.txt

# Netlist into the flow's database
$(TOP_STAMPS)/synth-odb.in: $(TOP_NETLIST) $(MXU_TILE_VIEWS)/mxu_tile_slow.lib $(MXU_TILE_VIEWS)/mxu_tile_fast.lib FORCE
	@flow/common/stamp.sh $@ $(TOP_NETLIST) $(TOP_SDC) $(TILE_VIEW_FILES) $(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth-odb.in $(TOP_BUILD)/floorplan/floorplan.mk
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TOP_CONFIG),do-1_synth)

# Floorplan: scan flops, pins, tiles, fences, taps and power grid
$(TOP_STAMPS)/floorplan.in: $(TOP_RESULTS)/1_synth.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/floorplan/floorplan.mk \
		$(TOP_BUILD)/floorplan/floorplan.tcl flow/mxu/scan_swap.tcl flow/mxu/pins.tcl flow/common/pins.tcl \
		flow/mxu/lanes.tcl flow/mxu/macros.tcl flow/mxu/regions.tcl flow/mxu/pdn.tcl flow/mxu/bus_band.tcl \
		flow/mxu/fastroute.tcl flow/mxu/parasitics.tcl $(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.in
	$(call orfs,$(TOP_CONFIG),do-floorplan)
	$(call orfs,$(TOP_CONFIG),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mxu/export.tcl MXU_STAGE=2_floorplan)

# Feed points of the bumps on the M9 straps, for the sign-off's drop analysis
$(TOP_BUILD)/floorplan/power_sources.toml: $(TOP_RESULTS)/2_floorplan.odb flow/mxu/sources.py
	python3 flow/mxu/sources.py --floorplan $(TOP_BUILD)/floorplan/floorplan.json \
		--def $(TOP_RESULTS)/2_floorplan.def --out $@ --bumps $(TOP_BUILD)/floorplan

$(TOP_BUILD)/reports/grid.txt: $(TOP_RESULTS)/2_floorplan.odb flow/mxu/grid_check.tcl
	mkdir -p $(TOP_BUILD)/reports
	GRID_ODB=$< GRID_REPORT=$@ $(call pnr_script,flow/mxu/grid_check.tcl,$(TOP_BUILD)/reports/grid.log)
	cat $@
	! grep -q open $@

# Static drop of the grid: the tiles alone at the floorplan, with the top's cells once placed
$(TOP_BUILD)/reports/floorplan_ir.txt: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan/power_sources.toml flow/mxu/ir.tcl
	IR_ODB=$< IR_REPORT=$@ IR_LIBS="$(TOP_POWER_LIBS)" IR_SDC=$(TOP_SDC) IR_TILE_POWER=$(TOP_TILE_POWER) \
		IR_BUMPS=$(TOP_BUILD)/floorplan MXU_FLOW=$(PROJECT_ROOT)/flow/mxu \
		$(call pnr_script,flow/mxu/ir.tcl,$(TOP_BUILD)/reports/floorplan_ir.log)
	cat $@

$(TOP_BUILD)/reports/place_ir.txt: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/floorplan/power_sources.toml flow/mxu/ir.tcl
	IR_ODB=$< IR_REPORT=$@ IR_LIBS="$(TOP_POWER_LIBS)" IR_SDC=$(TOP_SDC) IR_TILE_POWER=$(TOP_TILE_POWER) \
		IR_BUMPS=$(TOP_BUILD)/floorplan MXU_FLOW=$(PROJECT_ROOT)/flow/mxu \
		$(call pnr_script,flow/mxu/ir.tcl,$(TOP_BUILD)/reports/place_ir.log)
	cat $@

$(TOP_BUILD)/floorplan.png: $(TOP_RESULTS)/2_floorplan.odb flow/mxu/picture.tcl
	MXU_PICTURE_DEF=$(TOP_RESULTS)/2_floorplan.def MXU_PICTURE=$@ MXU_PICTURE_LEFS="$(TOP_LEFS)" \
		$(call picture,flow/mxu/picture.tcl,$(TOP_BUILD)/floorplan_picture.log)

# Global placement and scan chains
$(TOP_STAMPS)/global-place.in: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
		flow/common/scan_stitch.tcl $(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/global-place.in
	$(call orfs,$(TOP_CONFIG),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Buffering and detailed placement
$(TOP_STAMPS)/detail-place.in: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/detail-place.in
	$(call orfs,$(TOP_CONFIG),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Setup repair of the placement, with ideal clocks
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/3_place.odb flow/mxu/place_repair.tcl
	$(call orfs,$(TOP_CONFIG),do-3_6_place_repair_timing)

# Timing of each placed stage at the slow corner, and the congestion of a trial global route
$(TOP_BUILD)/reports/global_place.txt: $(TOP_RESULTS)/3_3_place_gp.odb flow/common/stage_timing.tcl
	mkdir -p $(TOP_BUILD)/reports
	STAGE_ODB=$< STAGE_SDC=$(TOP_SDC) STAGE_LIBS="$(TOP_TIMING_LIBS)" STAGE_RC=flow/mxu/parasitics.tcl STAGE_REPORT=$@ \
		$(call pnr_script,flow/common/stage_timing.tcl,$(TOP_BUILD)/reports/global_place.log)
	head -30 $@

$(TOP_BUILD)/reports/congestion.txt: $(TOP_RESULTS)/3_6_place_repair_timing.odb flow/mxu/congestion.tcl flow/mxu/fastroute.tcl
	mkdir -p $(TOP_BUILD)/reports
	MXU_FLOORPLAN_TCL=$(TOP_BUILD)/floorplan/floorplan.tcl CONGESTION_ODB=$< CONGESTION_REPORT=$@ \
		CONGESTION_LIBS="$(TOP_TIMING_LIBS)" CONGESTION_SDC=$(TOP_SDC) MXU_FLOW=$(PROJECT_ROOT)/flow/mxu \
		$(call pnr_script,flow/mxu/congestion.tcl,$(TOP_BUILD)/reports/congestion.log)
	cat $@

$(TOP_BUILD)/reports/place.txt: $(TOP_RESULTS)/3_6_place_repair_timing.odb flow/common/stage_timing.tcl
	mkdir -p $(TOP_BUILD)/reports
	STAGE_ODB=$< STAGE_SDC=$(TOP_SDC) STAGE_LIBS="$(TOP_TIMING_LIBS)" STAGE_RC=flow/mxu/parasitics.tcl STAGE_REPORT=$@ STAGE_DEF=$(TOP_BUILD)/place.def \
		$(call pnr_script,flow/common/stage_timing.tcl,$(TOP_BUILD)/reports/place.log)
	head -30 $@

# Cell density of the control region, the spines, the middle channel and the fences
$(TOP_BUILD)/reports/density.txt: $(TOP_BUILD)/reports/place.txt flow/mxu/density.py
	python3 flow/mxu/density.py --floorplan $(TOP_BUILD)/floorplan/floorplan.json --def $(TOP_BUILD)/place.def \
		--lef $(wordlist 2,9,$(TOP_LEFS)) --out $@

# Picture of the placed top
$(TOP_BUILD)/place.png: $(TOP_BUILD)/reports/place.txt flow/mxu/picture.tcl
	MXU_PICTURE_DEF=$(TOP_BUILD)/place.def MXU_PICTURE=$@ MXU_PICTURE_LEFS="$(TOP_LEFS)" \
		$(call picture,flow/mxu/picture.tcl,$(TOP_BUILD)/picture.log)
