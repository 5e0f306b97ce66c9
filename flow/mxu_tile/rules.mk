# Lane tile build rules

TILE_CONFIG := $(PROJECT_ROOT)/flow/mxu_tile/config.mk
TILE_BUILD := $(PROJECT_ROOT)/build/mxu_tile
TILE_SYNTH := $(PROJECT_ROOT)/build/synth/mxu_tile
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/mxu_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_FINAL := $(TILE_BUILD)/final
TILE_SDC := constraints/mxu_tile.func.sdc
TILE_SHIFT_SDC := constraints/mxu_tile.shift.sdc
TILE_RTL = $(wildcard rtl/mxu_pkg.sv) rtl/mxu_clock_gate.sv $(wildcard rtl/mxu_booth*.sv) \
	$(wildcard rtl/mxu_dpu*.sv) rtl/mxu_regfile.sv rtl/mxu_tile_ctrl.sv rtl/mxu_tile.sv
include flow/mxu_tile/spares.mk
TILE_FLOW_SETTINGS = $(TILE_CONFIG) flow/mxu_tile/spares.mk tools/tools.mk "$(PNR_DONT_USE)" "$(SCAN_ORDER)" "$(TILE_STAGE_BAND)" "$(TILE_CTS_ARGS)"

# Pipeline stages of the dot-product units, each named by the registers that
# end it: RD ends in the D1 registers and so on, and WB in the register file.
export TILE_STAGES := RD u_dpu*.d1_* D1 u_dpu*.d2_* D2 u_dpu*.d3_* D3 u_dpu*.d4_* D4 u_dpu*.d5_* \
	D5 u_dpu*.wb_* WB u_regfile.gen_register*

.PHONY: synth-tile floorplan-tile global-place-tile place-tile cts-tile route-tile final-tile views-tile ci-tile

synth-tile: $(TILE_SYNTH)/mxu_tile.v
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
global-place-tile: $(TILE_BUILD)/reports/global_place.txt
place-tile: $(TILE_BUILD)/reports/place.txt $(TILE_BUILD)/place.png
ci-tile: $(TILE_BUILD)/ci/checks.txt $(TILE_BUILD)/ci/equivalence.txt
cts-tile: $(TILE_RESULTS)/4_cts.odb $(TILE_BUILD)/reports/cts.txt
route-tile: $(TILE_RESULTS)/5_2_route.odb $(TILE_BUILD)/reports/global_route.txt
final-tile: $(TILE_FINAL)/mxu_tile.def $(TILE_FINAL)/mxu_tile.gds $(TILE_BUILD)/reports/final.txt $(TILE_BUILD)/final.png

# Synthesis period. Synthesis at 850 ps leaves about 100 ps for wires, the
# clock uncertainty and OCV, and gives the least area: 2,303 um2 against
# 2,376 at 650 ps and 2,299 at 1000 ps. The stages are balanced after routing
# (stage_balance.tcl), not by building every stage for a short period. Only
# synthesis takes this period: layout and sign-off time the tile at 1000 ps.
TILE_SYNTH_PERIOD := 850

# Band above the slowest stage's slack that the stage balance leaves to the
# other stages, against the specification's 60 ps
TILE_STAGE_BAND := 35
TILE_BALANCE := BALANCE_BAND=$(TILE_STAGE_BAND) BALANCE_GUARD=10 BALANCE_BATCH=64

# Synthesis
$(TILE_STAMPS)/synth.in: FORCE
	@flow/common/stamp.sh $@ $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk flow/common/cell_summary.py \
		"$(SYNTH_LIBS)" "$(SYNTH_DONT_USE)" "$(TILE_SYNTH_PERIOD)"

$(TILE_SYNTH)/mxu_tile.v $(TILE_SYNTH)/cells.txt $(TILE_BUILD)/synth/mxu_tile.v &: $(TILE_STAMPS)/synth.in
	$(call synthesize,$(TILE_SYNTH),mxu_tile,$(TILE_RTL),,$(TILE_SDC),,$(TILE_SYNTH_PERIOD))
	python3 flow/common/cell_summary.py $(TILE_SYNTH)/cells.txt | tee $(TILE_SYNTH)/counts.txt
	mkdir -p $(TILE_BUILD)/synth
	cp $(TILE_SYNTH)/mxu_tile.v $(TILE_BUILD)/synth/mxu_tile.v

# Outline and pin places
$(TILE_STAMPS)/outline.in: $(TILE_SYNTH)/mxu_tile.v FORCE
	@flow/common/stamp.sh $@ $(TILE_SYNTH)/mxu_tile.v $(TILE_SYNTH)/cells.txt flow/mxu_tile/floorplan.py \
		flow/mxu_tile/spares.mk

$(TILE_BUILD)/floorplan/floorplan.mk $(TILE_BUILD)/floorplan/floorplan.tcl &: $(TILE_STAMPS)/outline.in
	mkdir -p $(TILE_BUILD)/floorplan
	python3 flow/mxu_tile/floorplan.py --cells $(TILE_SYNTH)/cells.txt --netlist $(TILE_SYNTH)/mxu_tile.v \
		--spare-mix "$(TILE_SPARE_MIX)" --spare-pitch $(TILE_SPARE_PITCH) --cell-lef $(wordlist 2,3,$(ASAP7_LEFS)) \
		--out $(TILE_BUILD)/floorplan | tee $(TILE_BUILD)/floorplan/summary.txt

# Netlist into the flow's database
$(TILE_STAMPS)/synth-odb.in: $(TILE_SYNTH)/mxu_tile.v $(TILE_BUILD)/floorplan/floorplan.mk FORCE
	@flow/common/stamp.sh $@ $(TILE_SYNTH)/mxu_tile.v $(TILE_SDC) $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth-odb.in
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_SYNTH)/mxu_tile.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(call orfs,$(TILE_CONFIG),do-1_synth)

# Floorplan: outline, pins, scan flops, taps and power grid
$(TILE_STAMPS)/floorplan.in: $(TILE_RESULTS)/1_synth.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/1_synth.odb $(TILE_BUILD)/floorplan/floorplan.mk \
		$(TILE_BUILD)/floorplan/floorplan.tcl flow/mxu_tile/floorplan.tcl flow/mxu_tile/tapcell.tcl \
		flow/mxu_tile/pdn.tcl flow/common/pins.tcl flow/common/scan_swap.tcl $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc &: $(TILE_STAMPS)/floorplan.in
	$(call orfs,$(TILE_CONFIG),do-floorplan)

# Global placement and scan chains
$(TILE_STAMPS)/global-place.in: $(TILE_RESULTS)/2_floorplan.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc \
		flow/common/scan_stitch.tcl flow/common/global_place_hook.tcl flow/common/spares.tcl $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_STAMPS)/global-place.in
	$(call orfs,$(TILE_CONFIG),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Repair and detailed placement
$(TILE_STAMPS)/detail-place.in: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/detail-place.in
	$(call orfs,$(TILE_CONFIG),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Timing of each placed stage at the slow corner
$(TILE_STAMPS)/global-place-timing.in: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_SDC) flow/common/stage_timing.tcl "$(TILE_STAGES)" \
		"$(SYNTH_LIBS)"

$(TILE_BUILD)/reports/global_place.txt: $(TILE_STAMPS)/global-place-timing.in
	mkdir -p $(TILE_BUILD)/reports
	STAGE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb STAGE_SDC=$(TILE_SDC) STAGE_LIBS="$(SYNTH_LIBS)" \
	STAGE_MAP="$(TILE_STAGES)" STAGE_REPORT=$@ \
		$(call pnr_script,flow/common/stage_timing.tcl,$(TILE_BUILD)/reports/global_place.log)
	head -16 $@

$(TILE_STAMPS)/place-timing.in: $(TILE_RESULTS)/3_place.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/common/stage_timing.tcl "$(TILE_STAGES)" \
		"$(SYNTH_LIBS)"

$(TILE_BUILD)/reports/place.txt $(TILE_BUILD)/place.def &: $(TILE_STAMPS)/place-timing.in
	mkdir -p $(TILE_BUILD)/reports
	STAGE_ODB=$(TILE_RESULTS)/3_place.odb STAGE_SDC=$(TILE_SDC) STAGE_LIBS="$(SYNTH_LIBS)" \
	STAGE_MAP="$(TILE_STAGES)" STAGE_REPORT=$(TILE_BUILD)/reports/place.txt STAGE_DEF=$(TILE_BUILD)/place.def \
		$(call pnr_script,flow/common/stage_timing.tcl,$(TILE_BUILD)/reports/place.log)
	head -16 $(TILE_BUILD)/reports/place.txt

# Picture of the placed tile
$(TILE_STAMPS)/picture.in: $(TILE_BUILD)/place.def FORCE
	@flow/common/stamp.sh $@ $(TILE_BUILD)/place.def flow/common/picture.tcl "$(ASAP7_LEFS)"

$(TILE_BUILD)/place.png: $(TILE_STAMPS)/picture.in
	PICTURE_DEF=$(TILE_BUILD)/place.def PICTURE_PNG=$@ PICTURE_LEFS="$(ASAP7_LEFS)" \
		$(call picture,flow/common/picture.tcl,$(TILE_BUILD)/picture.log)

# Checks through global placement in both modes, and the equivalence of that netlist
$(TILE_STAMPS)/checks.in: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_SDC) $(TILE_SHIFT_SDC) \
		flow/common/flow_checks.tcl flow/common/flow_checks.sh "$(SYNTH_LIBS)"

$(TILE_BUILD)/ci/checks.txt $(TILE_BUILD)/ci/global_place.v &: $(TILE_STAMPS)/checks.in
	mkdir -p $(TILE_BUILD)/ci
	CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TILE_SDC) CHECK_LIBS="$(SYNTH_LIBS)" \
	CHECK_NETLIST=$(TILE_BUILD)/ci/global_place.v \
		$(call pnr_script,flow/common/flow_checks.tcl,$(TILE_BUILD)/ci/func.log)
	CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TILE_SHIFT_SDC) CHECK_LIBS="$(SYNTH_LIBS)" \
		$(call pnr_script,flow/common/flow_checks.tcl,$(TILE_BUILD)/ci/shift.log)
	flow/common/flow_checks.sh $(TILE_BUILD)/ci/func.log $(TILE_BUILD)/ci/shift.log > $(TILE_BUILD)/ci/checks.txt \
		|| (cat $(TILE_BUILD)/ci/checks.txt; rm $(TILE_BUILD)/ci/checks.txt; exit 1)
	cat $(TILE_BUILD)/ci/checks.txt

$(TILE_STAMPS)/equivalence.in: $(TILE_BUILD)/ci/global_place.v FORCE
	@flow/common/stamp.sh $@ $(TILE_BUILD)/ci/global_place.v $(TILE_RTL) tools/tools.mk flow/common/strip_ports.py \
		tools/equivalence_pairs.py scripts/checks/flop_fanout.py $(sort $(wildcard $(TILE_SYNTH)/stages/*))

$(TILE_BUILD)/ci/equivalence.txt: $(TILE_STAMPS)/equivalence.in
	$(call equivalence,$(TILE_BUILD)/equivalence,mxu_tile,$(TILE_RTL),$(TILE_BUILD)/ci/global_place.v,$(TILE_SYNTH)/stages)
	cp $(TILE_BUILD)/equivalence/pairs.txt $@

# Clock tree, then setup and hold repair with the constraints read again
$(TILE_STAMPS)/cts.in: $(TILE_RESULTS)/3_place.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/mxu_tile/clock_tree.tcl flow/common/spares_lock.tcl \
		flow/mxu_tile/clock_tree_repair.tcl flow/mxu_tile/hold_cells.tcl $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.in
	$(call orfs,$(TILE_CONFIG),do-4_1_cts do-4_cts)

# Global route with repair on its parasitics, and antenna repair
$(TILE_STAMPS)/global-route.in: $(TILE_RESULTS)/4_cts.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/4_cts.odb flow/mxu_tile/global_route_repair.tcl \
		flow/mxu_tile/hold_cells.tcl $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_STAMPS)/global-route.in
	$(call orfs,$(TILE_CONFIG),do-5_1_grt)

# Detailed route and antenna repair, then the stage balance on the routed tile,
# timed on extracted parasitics: cells of low threshold with slack above the
# slowest stage's by more than TILE_STAGE_BAND go to regular threshold. The
# cells keep their outlines and pins, so the wires stay as routed.
$(TILE_STAMPS)/detail-route.in: $(TILE_RESULTS)/5_1_grt.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/5_1_grt.odb flow/mxu_tile/stage_balance.tcl flow/common/extract.tcl \
		flow/common/write_def.tcl $(TILE_SDC) "$(TILE_BALANCE)" "$(SYNTH_LIBS)" "$(ASAP7_LEFS)" $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/5_2_route.odb: $(TILE_STAMPS)/detail-route.in
	$(call orfs,$(TILE_CONFIG),do-5_2_route)
	mv $@ $(TILE_RESULTS)/5_2_route_unbalanced.odb
	mkdir -p $(TILE_BUILD)/balance
	DEF_ODB=$(TILE_RESULTS)/5_2_route_unbalanced.odb DEF_OUT=$(TILE_BUILD)/balance/route.def \
		$(call pnr_script,flow/common/write_def.tcl,$(TILE_BUILD)/balance/def.log)
	EXTRACT_DEF=$(TILE_BUILD)/balance/route.def EXTRACT_LEFS="$(ASAP7_LEFS)" EXTRACT_LIBS="$(SYNTH_LIBS)" \
	EXTRACT_SPEF=$(TILE_BUILD)/balance/route.spef \
		$(call extraction,flow/common/extract.tcl,$(TILE_BUILD)/balance/extract.log)
	BALANCE_LIBS="$(SYNTH_LIBS)" BALANCE_ODB=$(TILE_RESULTS)/5_2_route_unbalanced.odb BALANCE_SDC=$(TILE_SDC) \
	BALANCE_SPEF=$(TILE_BUILD)/balance/route.spef $(TILE_BALANCE) \
	BALANCE_OUT=$@ $(call pnr_script,flow/mxu_tile/stage_balance.tcl,$(TILE_BUILD)/balance/balance.log)
	grep "stage balance:" $(TILE_BUILD)/balance/balance.log

# Fill cells, final database, netlist and DEF
$(TILE_STAMPS)/finish.in: $(TILE_RESULTS)/5_2_route.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/5_2_route.odb $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v &: $(TILE_STAMPS)/finish.in
	$(call orfs,$(TILE_CONFIG),do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)

# Merge the cells' layout into the GDS
$(TILE_STAMPS)/gds.in: $(TILE_RESULTS)/6_final.def FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/6_final.def $(TILE_CONFIG)

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/gds.in
	$(call orfs,$(TILE_CONFIG),do-gds)

# Routed files for sign-off and the top, with parasitics extracted from the DEF
$(TILE_STAMPS)/extract.in: $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.v flow/common/extract.tcl \
		"$(ASAP7_LEFS)" "$(SYNTH_LIBS)"

$(TILE_FINAL)/mxu_tile.def $(TILE_FINAL)/mxu_tile.v $(TILE_FINAL)/mxu_tile.spef &: $(TILE_STAMPS)/extract.in
	mkdir -p $(TILE_FINAL)
	cp $(TILE_RESULTS)/6_final.def $(TILE_FINAL)/mxu_tile.def
	cp $(TILE_RESULTS)/6_final.v $(TILE_FINAL)/mxu_tile.v
	EXTRACT_DEF=$(TILE_FINAL)/mxu_tile.def EXTRACT_LEFS="$(ASAP7_LEFS)" EXTRACT_LIBS="$(SYNTH_LIBS)" \
	EXTRACT_SPEF=$(TILE_FINAL)/mxu_tile.spef $(call extraction,flow/common/extract.tcl,$(TILE_FINAL)/extract.log)

# Clear the GDS dates, so that a rebuild of the same layout gives the same file,
# which the top's sign-off holds to the tile's own sign-off run
$(TILE_STAMPS)/gds-dates.in: $(TILE_RESULTS)/6_final.gds FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/6_final.gds flow/common/gds_dates.py

$(TILE_FINAL)/mxu_tile.gds: $(TILE_STAMPS)/gds-dates.in
	mkdir -p $(TILE_FINAL)
	python3 flow/common/gds_dates.py $(TILE_RESULTS)/6_final.gds $@

# Timing after each back-end stage: both corners, setup, hold and clock skew
TILE_FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_LIBS))

$(TILE_STAMPS)/cts-timing.in: $(TILE_RESULTS)/4_cts.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/4_cts.odb $(TILE_SDC) flow/common/route_timing.tcl "$(SYNTH_LIBS)"

$(TILE_BUILD)/reports/cts.txt: $(TILE_STAMPS)/cts-timing.in
	mkdir -p $(TILE_BUILD)/reports
	TIMING_ODB=$(TILE_RESULTS)/4_cts.odb TIMING_SDC=$(TILE_SDC) TIMING_SLOW_LIBS="$(SYNTH_LIBS)" \
	TIMING_FAST_LIBS="$(TILE_FAST_LIBS)" TIMING_PARASITICS=placement TIMING_REPORT=$@ \
		$(call pnr_script,flow/common/route_timing.tcl,$(TILE_BUILD)/reports/cts.log)
	cat $@

$(TILE_STAMPS)/global-route-timing.in: $(TILE_RESULTS)/5_1_grt.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/5_1_grt.odb $(TILE_SDC) flow/common/route_timing.tcl "$(SYNTH_LIBS)"

$(TILE_BUILD)/reports/global_route.txt: $(TILE_STAMPS)/global-route-timing.in
	mkdir -p $(TILE_BUILD)/reports
	TIMING_ODB=$(TILE_RESULTS)/5_1_grt.odb TIMING_SDC=$(TILE_SDC) TIMING_SLOW_LIBS="$(SYNTH_LIBS)" \
	TIMING_FAST_LIBS="$(TILE_FAST_LIBS)" TIMING_PARASITICS=global_routing TIMING_REPORT=$@ \
		$(call pnr_script,flow/common/route_timing.tcl,$(TILE_BUILD)/reports/global_route.log)
	cat $@

$(TILE_STAMPS)/final-timing.in: $(TILE_RESULTS)/6_final.odb $(TILE_FINAL)/mxu_tile.spef FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/6_final.odb $(TILE_FINAL)/mxu_tile.spef $(TILE_SDC) \
		flow/common/route_timing.tcl "$(SYNTH_LIBS)"

$(TILE_BUILD)/reports/final.txt: $(TILE_STAMPS)/final-timing.in
	mkdir -p $(TILE_BUILD)/reports
	TIMING_ODB=$(TILE_RESULTS)/6_final.odb TIMING_SDC=$(TILE_SDC) TIMING_SLOW_LIBS="$(SYNTH_LIBS)" \
	TIMING_FAST_LIBS="$(TILE_FAST_LIBS)" TIMING_PARASITICS=$(TILE_FINAL)/mxu_tile.spef TIMING_REPORT=$@ \
		$(call pnr_script,flow/common/route_timing.tcl,$(TILE_BUILD)/reports/final.log)
	cat $@

# Picture of the routed tile
$(TILE_STAMPS)/final-picture.in: $(TILE_FINAL)/mxu_tile.def FORCE
	@flow/common/stamp.sh $@ $(TILE_FINAL)/mxu_tile.def flow/common/picture.tcl "$(ASAP7_LEFS)"

$(TILE_BUILD)/final.png: $(TILE_STAMPS)/final-picture.in
	PICTURE_DEF=$(TILE_FINAL)/mxu_tile.def PICTURE_PNG=$@ PICTURE_LEFS="$(ASAP7_LEFS)" \
		$(call picture,flow/common/picture.tcl,$(TILE_BUILD)/final_picture.log)

# Views of the routed tile for the top: GDS, abstract, netlist, parasitics,
# constraints, and a timing view for each corner and mode. The layout tool
# writes each timing model in a session of its own, so that no corner's delays
# leak into another's, from constraints without the port drivers, which the
# top's own cells replace. The sign-off timer then times every port of the
# routed tile at the same ideal point, and view_anchor.py indexes each output
# arc by the load outside the tile and anchors every arc to the sign-off
# timer's figure (flow/common/view_anchor.py says why).
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := slow typical fast
TILE_VIEW_LIBS_slow := $(SYNTH_LIBS)
TILE_VIEW_LIBS_typical := $(subst _SS_,_TT_,$(SYNTH_LIBS))
TILE_VIEW_LIBS_fast := $(subst _SS_,_FF_,$(SYNTH_LIBS))
TILE_VIEW_FILES := $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/mxu_tile_$(corner).lib \
		$(TILE_VIEWS)/mxu_tile_shift_$(corner).lib) \
	$(TILE_VIEWS)/mxu_tile.lef $(TILE_VIEWS)/mxu_tile.gds $(TILE_VIEWS)/mxu_tile.v \
	$(TILE_VIEWS)/mxu_tile.spef $(TILE_VIEWS)/mxu_tile.sdc $(TILE_VIEWS)/mxu_tile.shift.sdc

views-tile: $(TILE_VIEW_FILES)

$(TILE_STAMPS)/views.in: $(TILE_RESULTS)/6_final.odb $(TILE_FINAL)/mxu_tile.spef FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/6_final.odb $(TILE_FINAL)/mxu_tile.v $(TILE_FINAL)/mxu_tile.spef \
		$(TILE_SDC) $(TILE_SHIFT_SDC) flow/common/write_views.tcl flow/common/port_timing.tcl flow/common/view_anchor.py \
		"$(SYNTH_LIBS)" "$(SIGNOFF_TIMER)"

$(TILE_VIEWS)/mxu_tile.sdc: $(TILE_STAMPS)/views.in
	mkdir -p $(TILE_VIEWS)
	grep -v set_driving_cell $(TILE_SDC) > $@

$(TILE_VIEWS)/mxu_tile.shift.sdc: $(TILE_STAMPS)/views.in
	mkdir -p $(TILE_VIEWS)
	grep -v set_driving_cell $(TILE_SHIFT_SDC) > $@

# Timing models by the layout tool, functional and shift mode: $(1) corner,
# $(2) more settings. The slow corner's session also writes the abstract.
define tile_model
	mkdir -p $(TILE_VIEWS)/model
	VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_FINAL)/mxu_tile.spef VIEW_SDC=$(TILE_VIEWS)/mxu_tile.sdc \
	VIEW_LIBS="$(TILE_VIEW_LIBS_$(1))" VIEW_CORNER=$(1) VIEW_LIB=$(TILE_VIEWS)/model/mxu_tile_$(1).lib $(2) \
		$(call pnr_script,flow/common/write_views.tcl,$(TILE_VIEWS)/model/$(1).log)
endef

$(TILE_VIEWS)/model/mxu_tile_slow.lib $(TILE_VIEWS)/mxu_tile.lef &: $(TILE_VIEWS)/mxu_tile.sdc
	$(call tile_model,slow,VIEW_LEF=$(TILE_VIEWS)/mxu_tile.lef)

$(TILE_VIEWS)/model/mxu_tile_%.lib: $(TILE_VIEWS)/mxu_tile.sdc
	$(call tile_model,$*)

$(TILE_VIEWS)/model/mxu_tile_shift_%.lib: $(TILE_VIEWS)/mxu_tile.shift.sdc
	mkdir -p $(@D)
	VIEW_ODB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_FINAL)/mxu_tile.spef VIEW_SDC=$< \
	VIEW_LIBS="$(TILE_VIEW_LIBS_$*)" VIEW_CORNER=shift_$* VIEW_LIB=$@ \
		$(call pnr_script,flow/common/write_views.tcl,$(@D)/shift_$*.log)

# The models and port timings stay for the hand-off check and for reading
.SECONDARY: $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/model/mxu_tile_$(corner).lib \
	$(TILE_VIEWS)/model/mxu_tile_shift_$(corner).lib $(TILE_VIEWS)/ports/func_$(corner).txt \
	$(TILE_VIEWS)/ports/shift_$(corner).txt)

# Port timing of the routed tile by the sign-off timer, for each mode and corner
$(TILE_VIEWS)/ports/func_%.txt: $(TILE_VIEWS)/mxu_tile.sdc
	$(call port_timing,$(TILE_VIEW_LIBS_$*),$(TILE_FINAL)/mxu_tile.v,$(TILE_FINAL)/mxu_tile.spef,$<,mxu_tile,$@)

$(TILE_VIEWS)/ports/shift_%.txt: $(TILE_VIEWS)/mxu_tile.shift.sdc
	$(call port_timing,$(TILE_VIEW_LIBS_$*),$(TILE_FINAL)/mxu_tile.v,$(TILE_FINAL)/mxu_tile.spef,$<,mxu_tile,$@)

# Timing views: outputs indexed by the load outside, arcs anchored to the sign-off timer
$(TILE_VIEWS)/mxu_tile_%.lib: $(TILE_VIEWS)/model/mxu_tile_%.lib $(TILE_VIEWS)/ports/func_%.txt
	python3 flow/common/view_anchor.py --model $< --ports $(word 2,$^) --sdc $(TILE_VIEWS)/mxu_tile.sdc \
		--label "mxu_tile, $* corner, functional mode" --out $@

$(TILE_VIEWS)/mxu_tile_shift_%.lib: $(TILE_VIEWS)/model/mxu_tile_shift_%.lib $(TILE_VIEWS)/ports/shift_%.txt
	python3 flow/common/view_anchor.py --model $< --ports $(word 2,$^) --sdc $(TILE_VIEWS)/mxu_tile.shift.sdc \
		--label "mxu_tile, $* corner, shift mode" --out $@

$(TILE_STAMPS)/views-gds.in: $(TILE_FINAL)/mxu_tile.gds FORCE
	@flow/common/stamp.sh $@ $(TILE_FINAL)/mxu_tile.gds

$(TILE_VIEWS)/mxu_tile.gds: $(TILE_STAMPS)/views-gds.in
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_FINAL)/mxu_tile.gds $@

# The views stamp holds both files, so that a new extraction date alone copies nothing
$(TILE_VIEWS)/mxu_tile.v $(TILE_VIEWS)/mxu_tile.spef: $(TILE_VIEWS)/mxu_tile.%: $(TILE_STAMPS)/views.in
	mkdir -p $(TILE_VIEWS)
	cp $(TILE_FINAL)/mxu_tile.$* $@

# Stage slack balance of the routed tile at the slow corner: the worst setup
# slacks of the dot-product stages must lie within 60 ps of one another
.PHONY: stage-slack-tile
stage-slack-tile: $(TILE_BUILD)/reports/stage_slack.txt

TILE_SLACK_LIMIT := 60

$(TILE_STAMPS)/stage-slack.in: $(TILE_RESULTS)/6_final.odb $(TILE_FINAL)/mxu_tile.spef FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/6_final.odb $(TILE_FINAL)/mxu_tile.spef $(TILE_SDC) \
		scripts/checks/stage_slack.tcl "$(SYNTH_LIBS)" "$(TILE_STAGES)" "$(TILE_SLACK_LIMIT)"

$(TILE_BUILD)/reports/stage_slack.txt: $(TILE_STAMPS)/stage-slack.in
	mkdir -p $(TILE_BUILD)/reports
	SLACK_LIBS="$(SYNTH_LIBS)" SLACK_ODB=$(TILE_RESULTS)/6_final.odb SLACK_SPEF=$(TILE_FINAL)/mxu_tile.spef \
	SLACK_SDC=$(TILE_SDC) SLACK_STAGES="$(TILE_STAGES)" SLACK_LIMIT=$(TILE_SLACK_LIMIT) SLACK_REPORT=$@.new \
		$(call pnr_script,scripts/checks/stage_slack.tcl,$(TILE_BUILD)/reports/stage_slack.log)
	mv $@.new $@
	cat $@
