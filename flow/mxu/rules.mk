# Top level build rules

TOP_CONFIG := $(PROJECT_ROOT)/flow/mxu/config.mk
TOP_BUILD := $(PROJECT_ROOT)/build/mxu
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/mxu/base
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_NETLIST ?= $(TOP_SYNTH)/mxu.v
include flow/mxu/spares.mk
# Settings that every stage of the top reads: the flow's, the floorplan's
# numbers, the wire estimates and the tile's views
TOP_FLOW_SETTINGS = $(TOP_CONFIG) flow/mxu/spares.mk tools/tools.mk tools/repair_settings.tcl "$(PNR_DONT_USE)" \
	$(TOP_BUILD)/floorplan/floorplan.tcl flow/mxu/parasitics.tcl $(TILE_VIEW_FILES)
# Databases of the detailed route and of its repair, each the output of a stage
TOP_ROUTED := $(TOP_BUILD)/route/5_2_route.odb
TOP_REPAIRED := $(TOP_BUILD)/eco/5_2_route.odb
TOP_FINAL := $(TOP_BUILD)/final

# The released top: the routed top with the metal-only ECO of the release,
# in files of the same names. The views, the hand-off and sign-off read it.
TOP_RELEASE_ECO := lane_enable_keep
TOP_RELEASE := $(TOP_BUILD)/release

# Tile views, which the tile's rules make with its slow Liberty; another folder
# with the same files can stand in for them
TOP_TILE_VIEWS ?= $(PROJECT_ROOT)/build/mxu_tile/views
export MXU_TILE_VIEWS := $(abspath $(TOP_TILE_VIEWS))
# The tile's routed GDS, placed in the top's GDS at each of its instances
TOP_TILE_GDS ?= $(PROJECT_ROOT)/build/mxu_tile/final/mxu_tile.gds
export MXU_TILE_GDS := $(abspath $(TOP_TILE_GDS))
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
$(TOP_STAMPS)/outline.in: $(TOP_NETLIST) $(MXU_TILE_VIEWS)/mxu_tile.lef FORCE
	@flow/common/stamp.sh $@ $(TOP_NETLIST) $(MXU_TILE_VIEWS)/mxu_tile.lef flow/mxu/floorplan.py "$(ASAP7_LEFS)"

TOP_PLAN_FILES := $(addprefix $(TOP_BUILD)/floorplan/,floorplan.mk floorplan.tcl floorplan.json)

$(TOP_PLAN_FILES) &: $(TOP_STAMPS)/outline.in
	mkdir -p $(TOP_BUILD)/floorplan
	python3 flow/mxu/floorplan.py --tech-lef $(word 1,$(ASAP7_LEFS)) --cell-lef $(wordlist 2,9,$(ASAP7_LEFS)) \
		--tracks $(ASAP7_DIR)/openRoad/make_tracks.tcl --block-lef $(MXU_TILE_VIEWS)/mxu_tile.lef \
		--netlist $(TOP_NETLIST) --out $(TOP_BUILD)/floorplan | tee $(TOP_BUILD)/floorplan/summary.txt

# Netlist into the flow's database
$(TOP_STAMPS)/synth-odb.in: $(TOP_NETLIST) $(TILE_VIEW_FILES) $(TOP_PLAN_FILES) FORCE
	@flow/common/stamp.sh $@ $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth-odb.in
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

$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_RESULTS)/2_floorplan.def &: \
		$(TOP_STAMPS)/floorplan.in
	$(call orfs,$(TOP_CONFIG),do-floorplan)
	$(call orfs,$(TOP_CONFIG),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mxu/export.tcl MXU_STAGE=2_floorplan)

# Feed points of the bumps on the M9 straps, for the sign-off's drop analysis
TOP_BUMPS := $(TOP_BUILD)/floorplan/bumps_VDD.txt $(TOP_BUILD)/floorplan/bumps_VSS.txt

$(TOP_STAMPS)/power-sources.in: $(TOP_BUILD)/floorplan/floorplan.json $(TOP_RESULTS)/2_floorplan.def FORCE
	@flow/common/stamp.sh $@ $(TOP_BUILD)/floorplan/floorplan.json $(TOP_RESULTS)/2_floorplan.def flow/mxu/sources.py

$(TOP_BUILD)/floorplan/power_sources.toml $(TOP_BUMPS) &: $(TOP_STAMPS)/power-sources.in
	python3 flow/mxu/sources.py --floorplan $(TOP_BUILD)/floorplan/floorplan.json \
		--def $(TOP_RESULTS)/2_floorplan.def --out $(TOP_BUILD)/floorplan/power_sources.toml --bumps $(TOP_BUILD)/floorplan

$(TOP_STAMPS)/grid.in: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/2_floorplan.odb flow/mxu/grid_check.tcl

$(TOP_BUILD)/reports/grid.txt: $(TOP_STAMPS)/grid.in
	mkdir -p $(TOP_BUILD)/reports
	GRID_ODB=$(TOP_RESULTS)/2_floorplan.odb GRID_REPORT=$@ \
		$(call pnr_script,flow/mxu/grid_check.tcl,$(TOP_BUILD)/reports/grid.log)
	cat $@
	! grep -q open $@

# Static drop of the grid: the tiles alone at the floorplan, with the top's cells once placed
TOP_IR_INPUTS = $(TOP_BUILD)/floorplan/power_sources.toml $(TOP_BUMPS) flow/mxu/ir.tcl flow/mxu/parasitics.tcl \
	$(TOP_SDC) $(MXU_TILE_VIEWS)/mxu_tile_slow.lib "$(SYNTH_LIBS)" "$(TOP_TILE_POWER)"

$(TOP_STAMPS)/floorplan-ir.in: $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan/power_sources.toml FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_IR_INPUTS)

$(TOP_BUILD)/reports/floorplan_ir.txt: $(TOP_STAMPS)/floorplan-ir.in
	IR_ODB=$(TOP_RESULTS)/2_floorplan.odb IR_REPORT=$@ IR_LIBS="$(TOP_POWER_LIBS)" IR_SDC=$(TOP_SDC) \
		IR_TILE_POWER=$(TOP_TILE_POWER) IR_BUMPS=$(TOP_BUILD)/floorplan MXU_FLOW=$(PROJECT_ROOT)/flow/mxu \
		$(call pnr_script,flow/mxu/ir.tcl,$(TOP_BUILD)/reports/floorplan_ir.log)
	cat $@

$(TOP_STAMPS)/place-ir.in: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/floorplan/power_sources.toml FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_IR_INPUTS)

$(TOP_BUILD)/reports/place_ir.txt: $(TOP_STAMPS)/place-ir.in
	IR_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb IR_REPORT=$@ IR_LIBS="$(TOP_POWER_LIBS)" IR_SDC=$(TOP_SDC) \
		IR_TILE_POWER=$(TOP_TILE_POWER) IR_BUMPS=$(TOP_BUILD)/floorplan MXU_FLOW=$(PROJECT_ROOT)/flow/mxu \
		$(call pnr_script,flow/mxu/ir.tcl,$(TOP_BUILD)/reports/place_ir.log)
	cat $@

$(TOP_STAMPS)/floorplan-picture.in: $(TOP_RESULTS)/2_floorplan.def FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/2_floorplan.def flow/mxu/picture.tcl $(MXU_TILE_VIEWS)/mxu_tile.lef \
		"$(ASAP7_LEFS)"

$(TOP_BUILD)/floorplan.png: $(TOP_STAMPS)/floorplan-picture.in
	MXU_PICTURE_DEF=$(TOP_RESULTS)/2_floorplan.def MXU_PICTURE=$@ MXU_PICTURE_LEFS="$(TOP_LEFS)" \
		$(call picture,flow/mxu/picture.tcl,$(TOP_BUILD)/floorplan_picture.log)

# Global placement and scan chains
$(TOP_STAMPS)/global-place.in: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
		flow/common/scan_stitch.tcl flow/common/global_place_hook.tcl flow/common/spares.tcl flow/mxu/clock_regions.tcl \
		$(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/global-place.in
	$(call orfs,$(TOP_CONFIG),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Buffering and detailed placement
$(TOP_STAMPS)/detail-place.in: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/detail-place.in
	$(call orfs,$(TOP_CONFIG),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Setup repair of the placement, with ideal clocks
$(TOP_STAMPS)/place-repair.in: $(TOP_RESULTS)/3_place.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/3_place.odb $(TOP_SDC) flow/mxu/place_repair.tcl $(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_STAMPS)/place-repair.in
	$(call orfs,$(TOP_CONFIG),do-3_6_place_repair_timing)

# Timing of each placed stage at the slow corner, and the congestion of a trial global route
TOP_STAGE_TIMING_INPUTS = $(TOP_SDC) flow/common/stage_timing.tcl flow/mxu/parasitics.tcl \
	$(MXU_TILE_VIEWS)/mxu_tile_slow.lib "$(SYNTH_LIBS)"

$(TOP_STAMPS)/global-place-timing.in: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_STAGE_TIMING_INPUTS)

$(TOP_BUILD)/reports/global_place.txt: $(TOP_STAMPS)/global-place-timing.in
	mkdir -p $(TOP_BUILD)/reports
	STAGE_ODB=$(TOP_RESULTS)/3_3_place_gp.odb STAGE_SDC=$(TOP_SDC) STAGE_LIBS="$(TOP_TIMING_LIBS)" \
	STAGE_RC=flow/mxu/parasitics.tcl STAGE_REPORT=$@ \
		$(call pnr_script,flow/common/stage_timing.tcl,$(TOP_BUILD)/reports/global_place.log)
	head -30 $@

$(TOP_STAMPS)/congestion.in: $(TOP_RESULTS)/3_6_place_repair_timing.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/3_6_place_repair_timing.odb flow/mxu/congestion.tcl flow/mxu/fastroute.tcl \
		$(TOP_BUILD)/floorplan/floorplan.tcl $(TOP_SDC) $(MXU_TILE_VIEWS)/mxu_tile_slow.lib "$(SYNTH_LIBS)"

$(TOP_BUILD)/reports/congestion.txt: $(TOP_STAMPS)/congestion.in
	mkdir -p $(TOP_BUILD)/reports
	MXU_FLOORPLAN_TCL=$(TOP_BUILD)/floorplan/floorplan.tcl CONGESTION_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
		CONGESTION_REPORT=$@ CONGESTION_LIBS="$(TOP_TIMING_LIBS)" CONGESTION_SDC=$(TOP_SDC) \
		MXU_FLOW=$(PROJECT_ROOT)/flow/mxu \
		$(call pnr_script,flow/mxu/congestion.tcl,$(TOP_BUILD)/reports/congestion.log)
	cat $@

$(TOP_STAMPS)/place-timing.in: $(TOP_RESULTS)/3_6_place_repair_timing.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_STAGE_TIMING_INPUTS)

$(TOP_BUILD)/reports/place.txt $(TOP_BUILD)/place.def &: $(TOP_STAMPS)/place-timing.in
	mkdir -p $(TOP_BUILD)/reports
	STAGE_ODB=$(TOP_RESULTS)/3_6_place_repair_timing.odb STAGE_SDC=$(TOP_SDC) STAGE_LIBS="$(TOP_TIMING_LIBS)" \
	STAGE_RC=flow/mxu/parasitics.tcl STAGE_REPORT=$(TOP_BUILD)/reports/place.txt STAGE_DEF=$(TOP_BUILD)/place.def \
		$(call pnr_script,flow/common/stage_timing.tcl,$(TOP_BUILD)/reports/place.log)
	head -30 $(TOP_BUILD)/reports/place.txt

# Cell density of the control region, the spines, the middle channel and the fences
$(TOP_STAMPS)/density.in: $(TOP_BUILD)/place.def $(TOP_BUILD)/floorplan/floorplan.json FORCE
	@flow/common/stamp.sh $@ $(TOP_BUILD)/place.def $(TOP_BUILD)/floorplan/floorplan.json flow/mxu/density.py \
		$(MXU_TILE_VIEWS)/mxu_tile.lef "$(ASAP7_LEFS)"

$(TOP_BUILD)/reports/density.txt: $(TOP_STAMPS)/density.in
	python3 flow/mxu/density.py --floorplan $(TOP_BUILD)/floorplan/floorplan.json --def $(TOP_BUILD)/place.def \
		--lef $(wordlist 2,9,$(TOP_LEFS)) --out $@

# Picture of the placed top
$(TOP_STAMPS)/place-picture.in: $(TOP_BUILD)/place.def FORCE
	@flow/common/stamp.sh $@ $(TOP_BUILD)/place.def flow/mxu/picture.tcl $(MXU_TILE_VIEWS)/mxu_tile.lef "$(ASAP7_LEFS)"

$(TOP_BUILD)/place.png: $(TOP_STAMPS)/place-picture.in
	MXU_PICTURE_DEF=$(TOP_BUILD)/place.def MXU_PICTURE=$@ MXU_PICTURE_LEFS="$(TOP_LEFS)" \
		$(call picture,flow/mxu/picture.tcl,$(TOP_BUILD)/picture.log)

# Clock tree: own trunk and taps, trees below them, then repair with the
# constraints read again
.PHONY: cts-top
cts-top: $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/reports/cts.txt

$(TOP_STAMPS)/cts.in: $(TOP_RESULTS)/3_6_place_repair_timing.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_SDC) flow/mxu/cts.tcl \
		flow/mxu/clock_trunk.tcl flow/mxu/clock_regions.tcl flow/mxu/clock_balance.tcl flow/mxu/clock_report.tcl \
		flow/mxu/bus_band.tcl flow/mxu/bus_buffers.tcl flow/mxu/port_delays.tcl flow/common/spares_lock.tcl \
		tools/trunk_layers.tcl $(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.in
	$(call orfs,$(TOP_CONFIG),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mxu/cts.tcl RUN_LOG_NAME_STEM=4_1_cts)
	$(call orfs,$(TOP_CONFIG),do-4_cts)

# Global route, with setup and hold repaired on its wires, and detailed route
.PHONY: route-top
route-top: $(TOP_ROUTED) $(TOP_BUILD)/reports/global_route.txt

$(TOP_STAMPS)/global-route.in: $(TOP_RESULTS)/4_cts.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/4_cts.odb flow/mxu/fastroute.tcl flow/mxu/global_route_repair.tcl \
		flow/mxu/clock_balance.tcl flow/mxu/clock_report.tcl flow/mxu/clock_regions.tcl flow/mxu/port_delays.tcl \
		$(TOP_FLOW_SETTINGS)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/global-route.in
	$(call orfs,$(TOP_CONFIG),do-5_1_grt)

$(TOP_STAMPS)/detail-route.in: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/5_1_grt.odb flow/mxu/route_eco.tcl $(TOP_FLOW_SETTINGS)

# The router's database is kept as the stage's own, since the flow's later
# steps read and the repair below rewrites 5_2_route.odb in the results
$(TOP_ROUTED): $(TOP_STAMPS)/detail-route.in
	$(call orfs,$(TOP_CONFIG),do-5_2_route)
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/5_2_route.odb $@

# Repair of the routed top on its extracted parasitics, a stage of its own:
# nets over a slew limit, the scan enable's among them, and the router's
# last markers. The flow's repairs before routing work on estimated wires and
# leave some behind. The stage starts from the router's database, finishes it
# and extracts it, and repairs it on that extraction. The new buffers' wires
# are known only once routed and extracted, so it finishes, extracts and
# reports again after each round, and repeats while the report reads a slew
# over its limit, at most three rounds; one round left two pins at 0.338 ns
# against 0.32. Its output is the repaired database, which the finish below
# reads; nothing after detailed routing reads the router's own.
.PHONY: eco-top top-finish-steps
eco-top: $(TOP_REPAIRED)

$(TOP_STAMPS)/eco.in: $(TOP_ROUTED) FORCE
	@flow/common/stamp.sh $@ $(TOP_ROUTED) $(TOP_RESULTS)/5_1_grt.sdc flow/mxu/eco.tcl flow/mxu/route_eco.tcl \
		flow/mxu/final_report.tcl flow/common/extract.tcl flow/common/route_timing.tcl "$(SYNTH_LIBS)" \
		"$(ASAP7_LEFS)" $(TOP_FLOW_SETTINGS)

$(TOP_REPAIRED): $(TOP_STAMPS)/eco.in
	rm -f $@
	cp $(TOP_ROUTED) $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory top-finish-steps
	@for round in 1 2 3; do \
		echo "eco-top: round $$round"; \
		$(call orfs,$(TOP_CONFIG),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/mxu/eco.tcl RUN_LOG_NAME_STEM=5_2_eco \
			ECO_SPEF=$(TOP_FINAL)/mxu.spef) || exit 1; \
		$(MAKE) --no-print-directory top-finish-steps || exit 1; \
		grep "^max_slew" $(TOP_BUILD)/reports/final.txt || { echo "eco-top: no slew in the final report"; exit 1; }; \
		if awk '/^max_slew/ { exit !($$2 <= $$4) }' $(TOP_BUILD)/reports/final.txt; then break; fi; \
		if [ $$round -eq 3 ]; then echo "eco-top: a slew is still over its limit after three rounds"; exit 1; fi; \
	done
	mkdir -p $(@D)
	cp $(TOP_BUILD)/reports/final.txt $(@D)/final.txt
	cp $(TOP_RESULTS)/5_2_route.odb $@

# Fill cells, final database, netlist and DEF, parasitics extracted from the
# DEF, the final report, then the GDS with the tile's own GDS in each of its
# sixteen places. The steps read 5_2_route.odb in the results, which the
# stage sets to the repaired database first.
.PHONY: final-top
final-top: $(TOP_FINAL)/mxu.def $(TOP_FINAL)/mxu.gds $(TOP_BUILD)/reports/final.txt $(TOP_BUILD)/final.png

# The flow's steps after routing, the final netlist, DEF and extraction, and
# the final report, on whatever 5_2_route.odb the results hold
define top_finish_steps
	$(call orfs,$(TOP_CONFIG),do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/mxu.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/mxu.v
	EXTRACT_DEF=$(TOP_FINAL)/mxu.def EXTRACT_LEFS="$(TOP_LEFS)" EXTRACT_LIBS="$(TOP_TIMING_LIBS)" EXTRACT_SPEF=$(TOP_FINAL)/mxu.spef \
		$(call extraction,flow/common/extract.tcl,$(TOP_FINAL)/extract.log)
	mkdir -p $(TOP_BUILD)/reports
	TIMING_ODB=$(TOP_RESULTS)/6_final.odb TIMING_SDC=$(TOP_SDC) TIMING_SLOW_LIBS="$(TOP_TIMING_LIBS)" \
	TIMING_FAST_LIBS="$(TOP_FAST_LIBS)" TIMING_PARASITICS=$(TOP_FINAL)/mxu.spef TIMING_REPORT=$(TOP_BUILD)/reports/final.txt \
		$(call pnr_script,flow/common/route_timing.tcl,$(TOP_BUILD)/reports/final.log)
	cat $(TOP_BUILD)/reports/final.txt
endef

top-finish-steps:
	$(top_finish_steps)

$(TOP_STAMPS)/finish.in: $(TOP_REPAIRED) FORCE
	@flow/common/stamp.sh $@ $(TOP_REPAIRED) flow/mxu/final_report.tcl flow/common/extract.tcl \
		flow/common/route_timing.tcl "$(SYNTH_LIBS)" "$(ASAP7_LEFS)" $(TOP_FLOW_SETTINGS)

$(TOP_FINAL)/mxu.def $(TOP_FINAL)/mxu.v $(TOP_FINAL)/mxu.spef $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def \
		$(TOP_BUILD)/reports/final.txt &: $(TOP_STAMPS)/finish.in
	cp $(TOP_REPAIRED) $(TOP_RESULTS)/5_2_route.odb
	$(top_finish_steps)

$(TOP_STAMPS)/gds.in: $(TOP_RESULTS)/6_final.def $(MXU_TILE_GDS) FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/6_final.def $(MXU_TILE_GDS) $(TOP_CONFIG)

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds.in
	$(call orfs,$(TOP_CONFIG),do-gds)

# Clear the GDS dates, as the tile's, so that a rebuild of the same layout
# gives the file that sign-off judged
$(TOP_STAMPS)/gds-dates.in: $(TOP_RESULTS)/6_final.gds FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/6_final.gds flow/common/gds_dates.py

$(TOP_FINAL)/mxu.gds: $(TOP_STAMPS)/gds-dates.in
	mkdir -p $(TOP_FINAL)
	python3 flow/common/gds_dates.py $(TOP_RESULTS)/6_final.gds $@

# Released top. The routed top must be release 1.3's layout byte for byte,
# as eco/mxu/base/layout.sha256 records it with the tile's, before the
# release's ECO (flow/metal_eco.mk) changes its metal.
.PHONY: release-top
release-top: $(TOP_RELEASE)/mxu.def $(TOP_RELEASE)/mxu.gds

TOP_RELEASE_ECO_FILES := eco/mxu/$(TOP_RELEASE_ECO).eco eco/mxu/base/layout.sha256 flow/metal_eco.mk \
	flow/common/metal_eco.tcl tools/eco_detailed_route.tcl flow/common/extract.tcl flow/common/route_timing.tcl \
	flow/common/net_slack.tcl flow/common/gds_dates.py

$(TOP_STAMPS)/release.in: $(TOP_FINAL)/mxu.def $(TOP_FINAL)/mxu.gds FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/mxu.def \
		$(TOP_FINAL)/mxu.v $(TOP_FINAL)/mxu.spef $(TOP_FINAL)/mxu.gds $(TOP_BUILD)/floorplan/floorplan.mk \
		$(TILE_FINAL)/mxu_tile.def $(TILE_FINAL)/mxu_tile.v $(TILE_FINAL)/mxu_tile.gds $(TOP_RELEASE_ECO_FILES) \
		$(TOP_FLOW_SETTINGS)

$(TOP_RELEASE)/mxu.def $(TOP_RELEASE)/mxu.v $(TOP_RELEASE)/mxu.spef $(TOP_RELEASE)/mxu.gds $(TOP_RELEASE)/mxu.odb &: \
		$(TOP_STAMPS)/release.in
	grep -v '^#' eco/mxu/base/layout.sha256 | sha256sum --check --strict
	rm -rf $(TOP_RELEASE)
	$(MAKE) --no-print-directory metal-eco-top ECO=$(TOP_RELEASE_ECO)
	mkdir -p $(TOP_RELEASE)/reports
	for file in mxu.def mxu.v mxu.spef mxu.gds $(TOP_RELEASE_ECO).eco base.sha256; do \
		cp $(METAL_ECO_BUILD)/mxu/$(TOP_RELEASE_ECO)/$$file $(TOP_RELEASE)/ || exit 1; \
	done
	cp $(METAL_ECO_BUILD)/mxu/$(TOP_RELEASE_ECO)/reports/*.txt $(TOP_RELEASE)/reports/
	cp $(METAL_ECO_BUILD)/mxu/$(TOP_RELEASE_ECO)/orfs/results/asap7/mxu/metal_eco/6_final.odb $(TOP_RELEASE)/mxu.odb

# Timing after each back-end stage: both corners, setup, hold and clock arrival
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(SYNTH_LIBS)) $(MXU_TILE_VIEWS)/mxu_tile_fast.lib

TOP_ROUTE_TIMING_INPUTS = $(TOP_SDC) flow/common/route_timing.tcl flow/mxu/parasitics.tcl \
	$(MXU_TILE_VIEWS)/mxu_tile_slow.lib $(MXU_TILE_VIEWS)/mxu_tile_fast.lib "$(SYNTH_LIBS)"

$(TOP_STAMPS)/cts-timing.in: $(TOP_RESULTS)/4_cts.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/4_cts.odb $(TOP_ROUTE_TIMING_INPUTS)

$(TOP_BUILD)/reports/cts.txt: $(TOP_STAMPS)/cts-timing.in
	mkdir -p $(TOP_BUILD)/reports
	TIMING_ODB=$(TOP_RESULTS)/4_cts.odb TIMING_SDC=$(TOP_SDC) TIMING_SLOW_LIBS="$(TOP_TIMING_LIBS)" \
	TIMING_FAST_LIBS="$(TOP_FAST_LIBS)" TIMING_PARASITICS=placement TIMING_REPORT=$@ \
		$(call pnr_script,flow/common/route_timing.tcl,$(TOP_BUILD)/reports/cts.log)
	cat $@

$(TOP_STAMPS)/global-route-timing.in: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@flow/common/stamp.sh $@ $(TOP_RESULTS)/5_1_grt.odb $(TOP_ROUTE_TIMING_INPUTS)

$(TOP_BUILD)/reports/global_route.txt: $(TOP_STAMPS)/global-route-timing.in
	mkdir -p $(TOP_BUILD)/reports
	TIMING_ODB=$(TOP_RESULTS)/5_1_grt.odb TIMING_SDC=$(TOP_SDC) TIMING_SLOW_LIBS="$(TOP_TIMING_LIBS)" \
	TIMING_FAST_LIBS="$(TOP_FAST_LIBS)" TIMING_PARASITICS=global_routing TIMING_REPORT=$@ \
		$(call pnr_script,flow/common/route_timing.tcl,$(TOP_BUILD)/reports/global_route.log)
	cat $@


# Hand-off views of the released top: GDS, abstract, netlist, parasitics,
# constraints, and a timing view for each corner and mode, made as the tile's
# are: a model by the layout tool in a session of its own from constraints
# without the port drivers, the port timing of the routed top by the sign-off
# timer at the same ideal point, and view_anchor.py, which indexes each output
# arc by the load outside the top and anchors every arc to the sign-off
# timer's figure. The shift-mode views time the tiles by their shift views.
TOP_VIEWS := $(TOP_BUILD)/views
TOP_VIEW_CORNERS := slow typical fast
TOP_CELL_LIBS_slow = $(SYNTH_LIBS)
TOP_CELL_LIBS_typical = $(subst _SS_,_TT_,$(SYNTH_LIBS))
TOP_CELL_LIBS_fast = $(subst _SS_,_FF_,$(SYNTH_LIBS))
TOP_VIEW_FILES := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/mxu_$(corner).lib $(TOP_VIEWS)/mxu_shift_$(corner).lib) \
	$(TOP_VIEWS)/mxu.lef $(TOP_VIEWS)/mxu.gds $(TOP_VIEWS)/mxu.v $(TOP_VIEWS)/mxu.spef $(TOP_VIEWS)/mxu.sdc \
	$(TOP_VIEWS)/mxu.shift.sdc
TOP_SHIFT_SDC := constraints/mxu.shift.sdc

.PHONY: views-top
views-top: $(TOP_VIEW_FILES)

TOP_TILE_TIMING_VIEWS := $(foreach corner,$(TOP_VIEW_CORNERS),$(MXU_TILE_VIEWS)/mxu_tile_$(corner).lib \
	$(MXU_TILE_VIEWS)/mxu_tile_shift_$(corner).lib)

$(TOP_STAMPS)/views.in: $(TOP_RELEASE)/mxu.odb $(TOP_RELEASE)/mxu.spef $(TOP_TILE_TIMING_VIEWS) FORCE
	@flow/common/stamp.sh $@ $(TOP_RELEASE)/mxu.odb $(TOP_RELEASE)/mxu.v $(TOP_RELEASE)/mxu.spef $(TOP_SDC) \
		$(TOP_SHIFT_SDC) flow/common/write_views.tcl flow/common/port_timing.tcl flow/common/view_anchor.py \
		$(TOP_TILE_TIMING_VIEWS) "$(SYNTH_LIBS)" "$(SIGNOFF_TIMER)"

$(TOP_VIEWS)/mxu.sdc: $(TOP_STAMPS)/views.in
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TOP_SDC) > $@

$(TOP_VIEWS)/mxu.shift.sdc: $(TOP_STAMPS)/views.in
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $(TOP_SHIFT_SDC) > $@

# Timing models by the layout tool, functional and shift mode: $(1) corner,
# $(2) more settings. The slow corner's session also writes the abstract.
define top_model
	mkdir -p $(TOP_VIEWS)/model
	VIEW_ODB=$(TOP_RELEASE)/mxu.odb VIEW_SPEF=$(TOP_RELEASE)/mxu.spef VIEW_SDC=$(TOP_VIEWS)/mxu.sdc \
	VIEW_LIBS="$(TOP_CELL_LIBS_$(1)) $(MXU_TILE_VIEWS)/mxu_tile_$(1).lib" VIEW_CORNER=$(1) \
	VIEW_LIB=$(TOP_VIEWS)/model/mxu_$(1).lib $(2) \
		$(call pnr_script,flow/common/write_views.tcl,$(TOP_VIEWS)/model/$(1).log)
endef

$(TOP_VIEWS)/model/mxu_slow.lib $(TOP_VIEWS)/mxu.lef &: $(TOP_VIEWS)/mxu.sdc
	$(call top_model,slow,VIEW_LEF=$(TOP_VIEWS)/mxu.lef)

$(TOP_VIEWS)/model/mxu_%.lib: $(TOP_VIEWS)/mxu.sdc
	$(call top_model,$*)

$(TOP_VIEWS)/model/mxu_shift_%.lib: $(TOP_VIEWS)/mxu.shift.sdc
	mkdir -p $(@D)
	VIEW_ODB=$(TOP_RELEASE)/mxu.odb VIEW_SPEF=$(TOP_RELEASE)/mxu.spef VIEW_SDC=$< \
	VIEW_LIBS="$(TOP_CELL_LIBS_$*) $(MXU_TILE_VIEWS)/mxu_tile_shift_$*.lib" VIEW_CORNER=shift_$* VIEW_LIB=$@ \
		$(call pnr_script,flow/common/write_views.tcl,$(@D)/shift_$*.log)

# The models and port timings stay for the hand-off check and for reading
.SECONDARY: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_VIEWS)/model/mxu_$(corner).lib \
	$(TOP_VIEWS)/model/mxu_shift_$(corner).lib $(TOP_VIEWS)/ports/func_$(corner).txt \
	$(TOP_VIEWS)/ports/shift_$(corner).txt)

# Port timing of the routed top by the sign-off timer, for each mode and corner
$(TOP_VIEWS)/ports/func_%.txt: $(TOP_VIEWS)/mxu.sdc
	$(call port_timing,$(TOP_CELL_LIBS_$*) $(MXU_TILE_VIEWS)/mxu_tile_$*.lib,$(TOP_RELEASE)/mxu.v,$(TOP_RELEASE)/mxu.spef,$<,mxu,$@)

$(TOP_VIEWS)/ports/shift_%.txt: $(TOP_VIEWS)/mxu.shift.sdc
	$(call port_timing,$(TOP_CELL_LIBS_$*) $(MXU_TILE_VIEWS)/mxu_tile_shift_$*.lib,$(TOP_RELEASE)/mxu.v,$(TOP_RELEASE)/mxu.spef,$<,mxu,$@)

# Timing views: outputs indexed by the load outside, arcs anchored to the sign-off timer
$(TOP_VIEWS)/mxu_%.lib: $(TOP_VIEWS)/model/mxu_%.lib $(TOP_VIEWS)/ports/func_%.txt
	python3 flow/common/view_anchor.py --model $< --ports $(word 2,$^) --sdc $(TOP_VIEWS)/mxu.sdc \
		--label "mxu, $* corner, functional mode" --out $@

$(TOP_VIEWS)/mxu_shift_%.lib: $(TOP_VIEWS)/model/mxu_shift_%.lib $(TOP_VIEWS)/ports/shift_%.txt
	python3 flow/common/view_anchor.py --model $< --ports $(word 2,$^) --sdc $(TOP_VIEWS)/mxu.shift.sdc \
		--label "mxu, $* corner, shift mode" --out $@

$(TOP_STAMPS)/views-gds.in: $(TOP_RELEASE)/mxu.gds FORCE
	@flow/common/stamp.sh $@ $(TOP_RELEASE)/mxu.gds

$(TOP_VIEWS)/mxu.gds: $(TOP_STAMPS)/views-gds.in
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_RELEASE)/mxu.gds $@

# The views stamp holds both files, so that a new extraction date alone copies nothing
$(TOP_VIEWS)/mxu.v $(TOP_VIEWS)/mxu.spef: $(TOP_VIEWS)/mxu.%: $(TOP_STAMPS)/views.in
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_RELEASE)/mxu.$* $@

# Bump feed points for sign-off's drop analysis: the committed copy must equal
# the one made from the current floorplan
.PHONY: check-power-sources
check-power-sources: $(TOP_BUILD)/floorplan/power_sources.toml
	diff $< signoff/mxu_power.toml
	@echo "signoff/mxu_power.toml equals the feed points of the current floorplan"

# Picture of the routed top
$(TOP_STAMPS)/final-picture.in: $(TOP_FINAL)/mxu.def FORCE
	@flow/common/stamp.sh $@ $(TOP_FINAL)/mxu.def flow/mxu/picture.tcl $(MXU_TILE_VIEWS)/mxu_tile.lef "$(ASAP7_LEFS)"

$(TOP_BUILD)/final.png: $(TOP_STAMPS)/final-picture.in
	MXU_PICTURE_DEF=$(TOP_FINAL)/mxu.def MXU_PICTURE=$@ MXU_PICTURE_LEFS="$(TOP_LEFS)" \
		$(call picture,flow/mxu/picture.tcl,$(TOP_BUILD)/final_picture.log)

# Readings of the routed top for runs/top-power-hold.rst: its own cells' power
# by group from a sign-off run's power table (TOP_POWER_RUN), its hold cells
# by the source and by the end of the paths they delay, and the clock's
# insertion delay by tap at the slow and fast corners, each corner read alone
TOP_POWER_RUN ?= $(PROJECT_ROOT)/build/signoff/mxu
TOP_ANALYSIS := $(TOP_BUILD)/analysis
.PHONY: analysis-top
analysis-top: $(TOP_RESULTS)/6_final.odb $(TOP_FINAL)/mxu.v $(TOP_FINAL)/mxu.spef
	mkdir -p $(TOP_ANALYSIS)
	python3 scripts/analysis/top_power_groups.py --netlist $(TOP_FINAL)/mxu.v \
		--power $(TOP_POWER_RUN)/power/instances.tsv --lef $(wordlist 2,3,$(ASAP7_LEFS)) \
		--label "$(TOP_POWER_RUN)" --csv $(TOP_ANALYSIS)/power_groups.csv | tee $(TOP_ANALYSIS)/power_groups.txt
	HOLD_ODB=$(TOP_RESULTS)/6_final.odb $(call pnr_script,scripts/analysis/hold_sources.tcl,$(TOP_ANALYSIS)/hold_sources.log)
	grep "^hold sources" $(TOP_ANALYSIS)/hold_sources.log | tee $(TOP_ANALYSIS)/hold_sources.txt
	HOLD_ODB=$(TOP_RESULTS)/6_final.odb $(call pnr_script,scripts/analysis/hold_cells.tcl,$(TOP_ANALYSIS)/hold_cells.log)
	grep "^hold cells" $(TOP_ANALYSIS)/hold_cells.log | tee $(TOP_ANALYSIS)/hold_cells.txt
	for corner in slow fast; do \
		libs="$(SYNTH_LIBS) $(MXU_TILE_VIEWS)/mxu_tile_slow.lib"; \
		if [ $$corner = fast ]; then libs="$(TOP_FAST_LIBS)"; fi; \
		PLAN_CORNER=$$corner PLAN_LIBS="$$libs" PLAN_ODB=$(TOP_RESULTS)/6_final.odb PLAN_SPEF=$(TOP_FINAL)/mxu.spef \
		PLAN_SDC=$(TOP_SDC) MXU_FLOW=$(PROJECT_ROOT)/flow/mxu \
		$(call pnr_script,scripts/analysis/clock_plan.tcl,$(TOP_ANALYSIS)/clock_plan_$$corner.log) || exit 1; \
		grep "^clock plan" $(TOP_ANALYSIS)/clock_plan_$$corner.log | tee $(TOP_ANALYSIS)/clock_plan_$$corner.txt; \
	done
