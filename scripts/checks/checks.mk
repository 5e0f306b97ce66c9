# Own checks of the placed levels

.PHONY: check-floorplan-tile check-slvt-tile

# Floorplan, pin, layer, utilization and scan targets of the tile after global placement
check-floorplan-tile: $(TILE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(TILE_BUILD)/checks
	CHECK_LEVEL=mxu_tile CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/mxu_tile/config.mk \
	CHECK_SCAN_CHAINS=2 CHECK_UTILIZATION=0.60 \
		$(call pnr_script,scripts/checks/floorplan_check.tcl,$(TILE_BUILD)/checks/floorplan.log) || true
	grep "^floorplan check" $(TILE_BUILD)/checks/floorplan.log
	grep -q "^floorplan check: 0 failures" $(TILE_BUILD)/checks/floorplan.log

# SLVT share of the tile's netlist after global placement
check-slvt-tile: $(TILE_BUILD)/ci/checks.txt
	python3 scripts/checks/slvt_share.py $(TILE_BUILD)/ci/global_place.v --top mxu_tile

# DEF of the globally placed tile for the early sign-off run
$(TILE_BUILD)/ci/global_place.def: $(TILE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(TILE_BUILD)/ci
	DEF_ODB=$< DEF_OUT=$@ $(call pnr_script,flow/common/write_def.tcl,$(TILE_BUILD)/ci/write_def.log)
