# Metal-only ECO

ECO ?=
METAL_ECO_BUILD := $(PROJECT_ROOT)/build/metal_eco

# Routed bases of the top and the tile; another build's files can stand in
TOP_ECO_BASE_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_ECO_BASE_SDC ?= $(TOP_RESULTS)/6_final.sdc
TOP_ECO_BASE_DEF ?= $(TOP_FINAL)/mxu.def
TOP_ECO_BASE_SPEF ?= $(TOP_FINAL)/mxu.spef
TOP_ECO_FLOORPLAN ?= $(TOP_BUILD)/floorplan/floorplan.mk
TILE_ECO_BASE_ODB ?= $(TILE_RESULTS)/6_final.odb
TILE_ECO_BASE_SDC ?= $(TILE_RESULTS)/6_final.sdc
TILE_ECO_BASE_DEF ?= $(TILE_FINAL)/mxu_tile.def
TILE_ECO_BASE_SPEF ?= $(TILE_FINAL)/mxu_tile.spef
TILE_ECO_FLOORPLAN ?= $(TILE_BUILD)/floorplan/floorplan.mk

# FAULT SETTING, only to show that the frozen check fails: ECO_FAULT=resize_spare
# gives the first spare used another cell. Its output goes to NAME-resize_spare.
ECO_FAULT ?=

# Level settings
metal-eco-top: ECO_LEVEL := mxu
metal-eco-top: ECO_CONFIG := $(TOP_CONFIG)
metal-eco-top: ECO_BUILD_VARIABLE := MXU_BUILD
metal-eco-top: ECO_SDC := $(TOP_SDC)
metal-eco-top: ECO_LEFS = $(TOP_LEFS)
metal-eco-top: ECO_SLOW_LIBS = $(TOP_TIMING_LIBS)
metal-eco-top: ECO_FAST_LIBS = $(TOP_FAST_LIBS)
metal-eco-top: ECO_BASE_ODB = $(TOP_ECO_BASE_ODB)
metal-eco-top: ECO_BASE_SDC = $(TOP_ECO_BASE_SDC)
metal-eco-top: ECO_BASE_DEF = $(TOP_ECO_BASE_DEF)
metal-eco-top: ECO_BASE_SPEF = $(TOP_ECO_BASE_SPEF)
metal-eco-top: ECO_FLOORPLAN = $(TOP_ECO_FLOORPLAN)

metal-eco-tile: ECO_LEVEL := mxu_tile
metal-eco-tile: ECO_CONFIG := $(TILE_CONFIG)
metal-eco-tile: ECO_BUILD_VARIABLE := TILE_BUILD
metal-eco-tile: ECO_SDC := $(TILE_SDC)
metal-eco-tile: ECO_LEFS = $(ASAP7_LEFS)
metal-eco-tile: ECO_SLOW_LIBS = $(SYNTH_LIBS)
metal-eco-tile: ECO_FAST_LIBS = $(TILE_FAST_LIBS)
metal-eco-tile: ECO_BASE_ODB = $(TILE_ECO_BASE_ODB)
metal-eco-tile: ECO_BASE_SDC = $(TILE_ECO_BASE_SDC)
metal-eco-tile: ECO_BASE_DEF = $(TILE_ECO_BASE_DEF)
metal-eco-tile: ECO_BASE_SPEF = $(TILE_ECO_BASE_SPEF)
metal-eco-tile: ECO_FLOORPLAN = $(TILE_ECO_FLOORPLAN)

# Every step of an ECO runs on 4 threads, whatever the rest of the flow takes
metal-eco-top metal-eco-tile: THREADS := 4

ECO_FILE = eco/$(ECO_LEVEL)/$(ECO).eco
ECO_OUT = $(METAL_ECO_BUILD)/$(ECO_LEVEL)/$(ECO)$(if $(ECO_FAULT),-$(ECO_FAULT))
ECO_RESULTS = $(ECO_OUT)/orfs/results/asap7/$(ECO_LEVEL)/metal_eco
ECO_FLOW = $(ECO_BUILD_VARIABLE)=$(ECO_OUT) FLOW_VARIANT=metal_eco

# The flow's files of the level go to the ECO's own folder, with the ORFS
# results under a variant of their own. The final report step and the GDS
# merge are the level's own final steps; the top's merge places the tile's
# GDS in each of its instances (ADDITIONAL_GDS of flow/mxu/config.mk).
.PHONY: metal-eco-top metal-eco-tile
metal-eco-top metal-eco-tile:
	@test -n "$(ECO)" || { echo "metal eco: give ECO=NAME for eco/$(ECO_LEVEL)/NAME.eco"; exit 1; }
	@test -f $(ECO_FILE) || { echo "metal eco: no file $(ECO_FILE)"; exit 1; }
	@for file in $(ECO_BASE_ODB) $(ECO_BASE_SDC) $(ECO_BASE_DEF) $(ECO_BASE_SPEF) $(ECO_FLOORPLAN); do \
		test -f $$file || { echo "metal eco: no base file $$file"; exit 1; }; \
	done
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)/floorplan $(ECO_OUT)/reports $(ECO_RESULTS)
	cp $(ECO_FILE) $(ECO_OUT)/
	cp $(ECO_FLOORPLAN) $(ECO_OUT)/floorplan/floorplan.mk
	cp $(ECO_BASE_ODB) $(ECO_RESULTS)/6_0_eco_base.odb
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_0_eco_base.sdc
	sha256sum $(ECO_BASE_ODB) $(ECO_BASE_SDC) $(ECO_BASE_DEF) $(ECO_BASE_SPEF) > $(ECO_OUT)/base.sha256
# Rewire the spares and pins, and route the changed nets
	ECO_FILE=$(abspath $(ECO_FILE)) ECO_FAULT=$(ECO_FAULT) ECO_NETS=$(ECO_OUT)/reports/nets.txt \
		$(call orfs,$(ECO_CONFIG),run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/metal_eco.tcl \
		RUN_LOG_NAME_STEM=6_0_metal_eco $(ECO_FLOW))
# Final database, DEF, netlist and GDS by the level's final steps
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_BASE_SDC) $(ECO_RESULTS)/6_final.sdc
	$(call orfs,$(ECO_CONFIG),do-6_report do-gds $(ECO_FLOW))
	cp $(ECO_RESULTS)/6_final.def $(ECO_OUT)/$(ECO_LEVEL).def
	cp $(ECO_RESULTS)/6_final.v $(ECO_OUT)/$(ECO_LEVEL).v
	python3 flow/common/gds_dates.py $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/$(ECO_LEVEL).gds
# Parasitics and timing of the level
	EXTRACT_DEF=$(ECO_OUT)/$(ECO_LEVEL).def EXTRACT_LEFS="$(ECO_LEFS)" EXTRACT_LIBS="$(ECO_SLOW_LIBS)" \
	EXTRACT_SPEF=$(ECO_OUT)/$(ECO_LEVEL).spef \
		$(call extraction,flow/common/extract.tcl,$(ECO_OUT)/extract.log)
	TIMING_ODB=$(ECO_RESULTS)/6_0_eco_base.odb TIMING_SDC=$(ECO_SDC) TIMING_SLOW_LIBS="$(ECO_SLOW_LIBS)" \
	TIMING_FAST_LIBS="$(ECO_FAST_LIBS)" TIMING_PARASITICS=$(ECO_BASE_SPEF) TIMING_REPORT=$(ECO_OUT)/reports/base.txt \
		$(call pnr_script,flow/common/route_timing.tcl,$(ECO_OUT)/reports/base.log)
	TIMING_ODB=$(ECO_RESULTS)/6_final.odb TIMING_SDC=$(ECO_SDC) TIMING_SLOW_LIBS="$(ECO_SLOW_LIBS)" \
	TIMING_FAST_LIBS="$(ECO_FAST_LIBS)" TIMING_PARASITICS=$(ECO_OUT)/$(ECO_LEVEL).spef \
	TIMING_REPORT=$(ECO_OUT)/reports/final.txt \
		$(call pnr_script,flow/common/route_timing.tcl,$(ECO_OUT)/reports/final.log)
# Slack through the changed nets, on the base and after the ECO
	SLACK_ODB=$(ECO_RESULTS)/6_0_eco_base.odb SLACK_SPEF=$(ECO_BASE_SPEF) SLACK_SDC=$(ECO_SDC) \
	SLACK_SLOW_LIBS="$(ECO_SLOW_LIBS)" SLACK_FAST_LIBS="$(ECO_FAST_LIBS)" SLACK_NETS=$(ECO_OUT)/reports/nets.txt \
	SLACK_REPORT=$(ECO_OUT)/reports/slack_base.txt \
		$(call pnr_script,flow/common/net_slack.tcl,$(ECO_OUT)/reports/slack_base.log)
	SLACK_ODB=$(ECO_RESULTS)/6_final.odb SLACK_SPEF=$(ECO_OUT)/$(ECO_LEVEL).spef SLACK_SDC=$(ECO_SDC) \
	SLACK_SLOW_LIBS="$(ECO_SLOW_LIBS)" SLACK_FAST_LIBS="$(ECO_FAST_LIBS)" SLACK_NETS=$(ECO_OUT)/reports/nets.txt \
	SLACK_BEFORE=$(ECO_OUT)/reports/slack_base.txt SLACK_REPORT=$(ECO_OUT)/reports/slack.txt \
		$(call pnr_script,flow/common/net_slack.tcl,$(ECO_OUT)/reports/slack.log)
	diff $(ECO_OUT)/reports/base.txt $(ECO_OUT)/reports/final.txt || true
	cat $(ECO_OUT)/reports/slack.txt

# Base of the released top: release 1.3 (commit cb03d98). Its RTL differs
# from the current RTL in the files of eco/mxu/base/rtl, which base-rtl
# takes from that commit. base-digests records the layouts of a build of
# that commit, and the release's ECO runs only on a build that gives them.
TOP_BASE_COMMIT := cb03d98
TOP_BASE_LAYOUTS := build/mxu_tile/final/mxu_tile.def build/mxu_tile/final/mxu_tile.v \
	build/mxu_tile/final/mxu_tile.gds build/mxu/final/mxu.def build/mxu/final/mxu.v build/mxu/final/mxu.gds

.PHONY: base-rtl base-digests
base-rtl:
	for file in $(TOP_BASE_RTL_FILES); do \
		git show $(TOP_BASE_COMMIT):rtl/$$(basename $$file) > $$file || exit 1; \
	done

base-digests:
	{ echo "# generated-by: make base-digests, from a build of commit $(TOP_BASE_COMMIT) (release 1.3)"; \
	  sha256sum $(TOP_BASE_LAYOUTS); } > eco/mxu/base/layout.sha256
	cat eco/mxu/base/layout.sha256
