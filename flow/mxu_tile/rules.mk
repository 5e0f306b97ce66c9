# Lane tile build rules

TILE_CONFIG := $(PROJECT_ROOT)/flow/mxu_tile/config.mk
TILE_BUILD := $(PROJECT_ROOT)/build/mxu_tile
TILE_SYNTH := $(PROJECT_ROOT)/build/synth/mxu_tile
TILE_RESULTS := $(TILE_BUILD)/orfs/results/asap7/mxu_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_SDC := constraints/mxu_tile.func.sdc
TILE_SHIFT_SDC := constraints/mxu_tile.shift.sdc
TILE_RTL = $(wildcard rtl/mxu_pkg.sv) rtl/mxu_clock_gate.sv $(wildcard rtl/mxu_booth*.sv) \
	$(wildcard rtl/mxu_dpu*.sv) rtl/mxu_regfile.sv rtl/mxu_tile_ctrl.sv rtl/mxu_tile.sv
TILE_FLOW_SETTINGS = $(TILE_CONFIG) tools/tools.mk "$(PNR_DONT_USE)"

# Pipeline stages of the dot-product units, each named by the registers that
# end it: RD ends in the D1 registers and so on, and WB in the register file.
TILE_STAGES := RD u_dpu*.d1_* D1 u_dpu*.d2_* D2 u_dpu*.d3_* D3 u_dpu*.d4_* D4 u_dpu*.d5_* \
	D5 u_dpu*.wb_* WB u_regfile.gen_register*

.PHONY: synth-tile floorplan-tile global-place-tile place-tile views-tile ci-tile

synth-tile: $(TILE_SYNTH)/mxu_tile.v
floorplan-tile: $(TILE_RESULTS)/2_floorplan.odb
global-place-tile: $(TILE_BUILD)/reports/global_place.txt
place-tile: $(TILE_BUILD)/reports/place.txt $(TILE_BUILD)/place.png
ci-tile: $(TILE_BUILD)/ci/checks.txt $(TILE_BUILD)/ci/equivalence.txt

# Synthesis
$(TILE_STAMPS)/synth.in: FORCE
	@flow/common/stamp.sh $@ $(TILE_RTL) $(TILE_SDC) tools/synth.tcl "$(SYNTH_LIBS)" "$(SYNTH_DONT_USE)"

$(TILE_SYNTH)/mxu_tile.v: $(TILE_STAMPS)/synth.in
	$(call synthesize,$(TILE_SYNTH),mxu_tile,$(TILE_RTL),,$(TILE_SDC))
	python3 flow/common/cell_summary.py $(TILE_SYNTH)/cells.txt | tee $(TILE_SYNTH)/counts.txt
	mkdir -p $(TILE_BUILD)/synth
	cp $@ $(TILE_BUILD)/synth/mxu_tile.v

# Outline and pin places
$(TILE_STAMPS)/outline.in: $(TILE_SYNTH)/mxu_tile.v FORCE
	@flow/common/stamp.sh $@ $(TILE_SYNTH)/mxu_tile.v $(TILE_SYNTH)/cells.txt flow/mxu_tile/floorplan.py

$(TILE_BUILD)/floorplan/floorplan.mk: $(TILE_STAMPS)/outline.in
	mkdir -p $(TILE_BUILD)/floorplan
	python3 flow/mxu_tile/floorplan.py --cells $(TILE_SYNTH)/cells.txt --netlist $(TILE_SYNTH)/mxu_tile.v \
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

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.in
	$(call orfs,$(TILE_CONFIG),do-floorplan)

# Global placement and scan chains
$(TILE_STAMPS)/global-place.in: $(TILE_RESULTS)/2_floorplan.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/2_floorplan.odb $(TILE_RESULTS)/2_floorplan.sdc \
		flow/common/scan_stitch.tcl $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_STAMPS)/global-place.in
	$(call orfs,$(TILE_CONFIG),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Repair and detailed placement
$(TILE_STAMPS)/detail-place.in: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_FLOW_SETTINGS)

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/detail-place.in
	$(call orfs,$(TILE_CONFIG),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Timing of each placed stage at the slow corner
$(TILE_STAMPS)/global-place-timing.in: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_SDC) flow/common/stage_timing.tcl "$(TILE_STAGES)"

$(TILE_BUILD)/reports/global_place.txt: $(TILE_STAMPS)/global-place-timing.in
	mkdir -p $(TILE_BUILD)/reports
	STAGE_ODB=$(TILE_RESULTS)/3_3_place_gp.odb STAGE_SDC=$(TILE_SDC) STAGE_LIBS="$(SYNTH_LIBS)" \
	STAGE_MAP="$(TILE_STAGES)" STAGE_REPORT=$@ \
		$(call pnr_script,flow/common/stage_timing.tcl,$(TILE_BUILD)/reports/global_place.log)
	head -16 $@

$(TILE_STAMPS)/place-timing.in: $(TILE_RESULTS)/3_place.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/common/stage_timing.tcl "$(TILE_STAGES)"

$(TILE_BUILD)/reports/place.txt: $(TILE_STAMPS)/place-timing.in
	mkdir -p $(TILE_BUILD)/reports
	STAGE_ODB=$(TILE_RESULTS)/3_place.odb STAGE_SDC=$(TILE_SDC) STAGE_LIBS="$(SYNTH_LIBS)" \
	STAGE_MAP="$(TILE_STAGES)" STAGE_REPORT=$@ STAGE_DEF=$(TILE_BUILD)/place.def \
		$(call pnr_script,flow/common/stage_timing.tcl,$(TILE_BUILD)/reports/place.log)
	head -16 $@

# Picture of the placed tile
$(TILE_STAMPS)/picture.in: $(TILE_BUILD)/reports/place.txt FORCE
	@flow/common/stamp.sh $@ $(TILE_BUILD)/place.def flow/common/picture.tcl

$(TILE_BUILD)/place.png: $(TILE_STAMPS)/picture.in
	PICTURE_DEF=$(TILE_BUILD)/place.def PICTURE_PNG=$@ PICTURE_LEFS="$(ASAP7_LEFS)" \
		$(call picture,flow/common/picture.tcl,$(TILE_BUILD)/picture.log)

# Checks through global placement in both modes, and the equivalence of that netlist
$(TILE_STAMPS)/checks.in: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_SDC) $(TILE_SHIFT_SDC) \
		flow/common/flow_checks.tcl flow/common/flow_checks.sh

$(TILE_BUILD)/ci/checks.txt: $(TILE_STAMPS)/checks.in
	mkdir -p $(TILE_BUILD)/ci
	CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TILE_SDC) CHECK_LIBS="$(SYNTH_LIBS)" \
	CHECK_NETLIST=$(TILE_BUILD)/ci/global_place.v \
		$(call pnr_script,flow/common/flow_checks.tcl,$(TILE_BUILD)/ci/func.log)
	CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(TILE_SHIFT_SDC) CHECK_LIBS="$(SYNTH_LIBS)" \
		$(call pnr_script,flow/common/flow_checks.tcl,$(TILE_BUILD)/ci/shift.log)
	flow/common/flow_checks.sh $(TILE_BUILD)/ci/func.log $(TILE_BUILD)/ci/shift.log > $@ || (cat $@; rm $@; exit 1)
	cat $@

$(TILE_STAMPS)/equivalence.in: $(TILE_BUILD)/ci/checks.txt FORCE
	@flow/common/stamp.sh $@ $(TILE_BUILD)/ci/global_place.v $(TILE_RTL) tools/tools.mk flow/common/strip_ports.py

$(TILE_BUILD)/ci/equivalence.txt: $(TILE_STAMPS)/equivalence.in
	$(call equivalence,$(TILE_BUILD)/equivalence,mxu_tile,$(TILE_RTL),$(TILE_BUILD)/ci/global_place.v,$(TILE_SYNTH)/stages)
	cp $(TILE_BUILD)/equivalence/run.log $@

# Views of the placed tile for the top: one session for each corner, so that
# no corner's delays leak into another's view, and constraints without the
# port drivers, which the top's own cells replace.
TILE_VIEWS := $(TILE_BUILD)/views
TILE_VIEW_CORNERS := slow typical fast
TILE_VIEW_LIBS_slow := $(SYNTH_LIBS)
TILE_VIEW_LIBS_typical := $(subst _SS_,_TT_,$(SYNTH_LIBS))
TILE_VIEW_LIBS_fast := $(subst _SS_,_FF_,$(SYNTH_LIBS))

views-tile: $(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_VIEWS)/mxu_tile_$(corner).lib)

$(TILE_STAMPS)/views.in: $(TILE_RESULTS)/3_place.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/common/write_views.tcl

$(TILE_VIEWS)/mxu_tile.sdc: $(TILE_STAMPS)/views.in
	mkdir -p $(TILE_VIEWS)
	grep -v set_driving_cell $(TILE_SDC) > $@

$(TILE_VIEWS)/mxu_tile_%.lib: $(TILE_VIEWS)/mxu_tile.sdc
	VIEW_ODB=$(TILE_RESULTS)/3_place.odb VIEW_SDC=$< VIEW_LIBS="$(TILE_VIEW_LIBS_$*)" VIEW_CORNER=$* VIEW_LIB=$@ \
		$(if $(filter slow,$*),VIEW_LEF=$(TILE_VIEWS)/mxu_tile.lef,) \
		$(call pnr_script,flow/common/write_views.tcl,$(TILE_VIEWS)/$*.log)
