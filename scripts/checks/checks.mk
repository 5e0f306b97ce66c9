# Own checks of the placed levels

.PHONY: check-floorplan-tile check-slvt-tile check-floorplan-top check-slvt-top

# Floorplan, pin, layer, utilization and scan targets of the tile after global placement
check-floorplan-tile: $(TILE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(TILE_BUILD)/checks
	CHECK_LEVEL=mxu_tile CHECK_ODB=$(TILE_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/mxu_tile/config.mk \
	CHECK_SCAN_CHAINS=2 CHECK_UTILIZATION=0.60 \
		$(call pnr_script,scripts/checks/floorplan_check.tcl,$(TILE_BUILD)/checks/floorplan.log) || true
	grep -E "^floorplan check|^FIGURE" $(TILE_BUILD)/checks/floorplan.log
	grep -q "^floorplan check: 0 failures" $(TILE_BUILD)/checks/floorplan.log

# The same targets of the top after global placement: outline, pin sides,
# tile orientation, channels, bus keep-outs, fences and the top's own chains
check-floorplan-top: $(TOP_RESULTS)/3_3_place_gp.odb
	mkdir -p $(TOP_BUILD)/checks
	CHECK_LEVEL=mxu CHECK_ODB=$(TOP_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/mxu/config.mk \
	CHECK_SCAN_CHAINS=4 CHECK_UTILIZATION=0 \
		$(call pnr_script,scripts/checks/floorplan_check.tcl,$(TOP_BUILD)/checks/floorplan.log) || true
	grep -E "^floorplan check|^FIGURE" $(TOP_BUILD)/checks/floorplan.log
	grep -q "^floorplan check: 0 failures" $(TOP_BUILD)/checks/floorplan.log

# SLVT share of the top's own cells in its synthesized netlist
check-slvt-top: $(TOP_SYNTH)/mxu.v
	python3 scripts/checks/slvt_share.py $(TOP_SYNTH)/mxu.v --top mxu --allow-macro mxu_tile

# SLVT share of the tile's netlist after global placement
check-slvt-tile: $(TILE_BUILD)/ci/checks.txt
	python3 scripts/checks/slvt_share.py $(TILE_BUILD)/ci/global_place.v --top mxu_tile

# DEF of the globally placed tile for the early sign-off run
$(TILE_STAMPS)/global-place-def.in: $(TILE_RESULTS)/3_3_place_gp.odb FORCE
	@flow/common/stamp.sh $@ $(TILE_RESULTS)/3_3_place_gp.odb flow/common/write_def.tcl

$(TILE_BUILD)/ci/global_place.def: $(TILE_STAMPS)/global-place-def.in
	mkdir -p $(TILE_BUILD)/ci
	DEF_ODB=$(TILE_RESULTS)/3_3_place_gp.odb DEF_OUT=$@ \
		$(call pnr_script,flow/common/write_def.tcl,$(TILE_BUILD)/ci/write_def.log)

# Layouts that the own checks read: each level's routed layout where it
# exists, else the latest stage before it
CHECKS_BUILD := $(PROJECT_ROOT)/build/checks
CHECKS_LEFS := $(ASAP7_LEFS) $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CHECKS_CELL_LIB := $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
first_built = $(firstword $(wildcard $(1)))
CHECK_TILE_LAYOUT ?= $(call first_built,$(TILE_BUILD)/final/mxu_tile.def $(TILE_BUILD)/place.def $(TILE_BUILD)/ci/global_place.v)
CHECK_TOP_LAYOUT ?= $(call first_built,$(TOP_RELEASE)/mxu.def $(PROJECT_ROOT)/build/mxu/place.def)
CHECK_TILE_LEF ?= $(TILE_BUILD)/views/mxu_tile.lef
# Where a check reads a level's routed layout, it depends on the stage that
# makes it, so that a stale build is brought up to date first: for the top
# that is the release's ECO of the routed top
routed_tile = $(filter $(TILE_FINAL)/%,$(1))
routed_top = $(filter $(TOP_RELEASE)/%,$(1))

.PHONY: check-fanout check-fanout-tile check-fanout-top

check-fanout: check-fanout-tile check-fanout-top

# Fanout of the broadcast, stall and select flops, synthesized and laid out
check-fanout-tile: $(call routed_tile,$(CHECK_TILE_LAYOUT))
	@test -n "$(CHECK_TILE_LAYOUT)" || { echo "flop fanout mxu_tile: FAIL no placed or routed netlist"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/fanout
	@status=0; \
	for netlist in $(TILE_SYNTH)/mxu_tile.v $(CHECK_TILE_LAYOUT); do \
		python3 scripts/checks/flop_fanout.py $$netlist --level mxu_tile --lef $(CHECKS_LEFS) \
			--rtl $(TILE_RTL) --cell-lib $(CHECKS_CELL_LIB) --work $(CHECKS_BUILD)/fanout \
			--report $(CHECKS_BUILD)/fanout/mxu_tile.$$(basename $$netlist).txt || status=1; \
	done; \
	exit $$status

check-fanout-top: $(call routed_top,$(CHECK_TOP_LAYOUT))
	@test -n "$(CHECK_TOP_LAYOUT)" || { echo "flop fanout mxu: FAIL no placed or routed netlist"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/fanout
	@status=0; \
	for netlist in $(TOP_SYNTH)/mxu.v $(CHECK_TOP_LAYOUT); do \
		python3 scripts/checks/flop_fanout.py $$netlist --level mxu --lef $(CHECKS_LEFS) $(CHECK_TILE_LEF) \
			--rtl $(TOP_RTL) --blackbox mxu_tile --cell-lib $(CHECKS_CELL_LIB) --work $(CHECKS_BUILD)/fanout \
			--report $(CHECKS_BUILD)/fanout/mxu.$$(basename $$netlist).txt || status=1; \
	done; \
	exit $$status

# Equivalence of each level's routed netlist with its RTL, every register
# paired one to one, the tiles black boxes in the top. The top's clock tree
# copies clock gates into the regions that they serve, so its check lets a
# copy stand for its gate once the copy is proved to act as it, and maps each
# copy to its gate by name (runs/equivalence-pairing.rst).
.PHONY: check-equivalence check-equivalence-tile check-equivalence-top
CHECK_TILE_NETLIST ?= $(TILE_BUILD)/final/mxu_tile.v
CHECK_TOP_NETLIST ?= $(TOP_RELEASE)/mxu.v

check-equivalence: check-equivalence-tile check-equivalence-top

check-equivalence-tile: $(filter $(TILE_FINAL)/%,$(CHECK_TILE_NETLIST))
	@test -f $(CHECK_TILE_NETLIST) || { echo "equivalence mxu_tile: FAIL no netlist $(CHECK_TILE_NETLIST)"; exit 1; }
	@test -d $(TILE_SYNTH)/stages || { echo "equivalence mxu_tile: FAIL no synthesis stages in $(TILE_SYNTH)"; exit 1; }
	$(call equivalence,$(CHECKS_BUILD)/equivalence/mxu_tile,mxu_tile,$(TILE_RTL),$(CHECK_TILE_NETLIST),$(TILE_SYNTH)/stages)

# The released top is compared with the current RTL, and the synthesis of
# that RTL alone gives the stages.
check-equivalence-top: $(CHECK_TOP_NETLIST) $(TOP_RTL_SYNTH)/mxu.v
	@test -f $(CHECK_TOP_NETLIST) || { echo "equivalence mxu: FAIL no netlist $(CHECK_TOP_NETLIST)"; exit 1; }
	@test -d $(TOP_RTL_SYNTH)/stages || { echo "equivalence mxu: FAIL no synthesis stages in $(TOP_RTL_SYNTH)"; exit 1; }
	$(call equivalence,$(CHECKS_BUILD)/equivalence/mxu,mxu,$(TOP_RTL),$(CHECK_TOP_NETLIST),$(TOP_RTL_SYNTH)/stages,mxu_tile,allow)

# Four-state reset runs: the top and the tile as RTL, and the synthesized tile
.PHONY: check-reset-sim check-reset-sim-top check-reset-sim-tile check-reset-sim-tile-gates
CHECKS_CELL_MODELS := $(ASAP7_DIR)/verilog/stdcell
CHECK_TILE_GATES ?= $(TILE_SYNTH)/mxu_tile.v

check-reset-sim: check-reset-sim-top check-reset-sim-tile check-reset-sim-tile-gates

check-reset-sim-top:
	mkdir -p $(CHECKS_BUILD)/reset
	{ python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))"; \
	  echo "-v $(CHECKS_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v"; \
	  echo scripts/checks/reset_x_top_tb.sv; } > $(CHECKS_BUILD)/reset/top.f
	$(call simulate,$(CHECKS_BUILD)/reset/top.f,reset_x_top_tb,$(CHECKS_BUILD)/reset/top.log,)

check-reset-sim-tile:
	mkdir -p $(CHECKS_BUILD)/reset
	{ for file in $(TILE_RTL); do echo $$file; done; \
	  echo "-v $(CHECKS_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v"; \
	  echo scripts/checks/reset_x_tile_tb.sv; } > $(CHECKS_BUILD)/reset/tile.f
	$(call simulate,$(CHECKS_BUILD)/reset/tile.f,reset_x_tile_tb,$(CHECKS_BUILD)/reset/tile.log,)

# The kit has Verilog models of its regular threshold cells only, so a copy of
# the netlist names every cell in that flavour, which has the same function.
check-reset-sim-tile-gates:
	@test -f "$(CHECK_TILE_GATES)" || { echo "reset x tile gates: FAIL no netlist $(CHECK_TILE_GATES)"; exit 1; }
	mkdir -p $(CHECKS_BUILD)/reset
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $(CHECK_TILE_GATES) > $(CHECKS_BUILD)/reset/mxu_tile_gates.v
	{ for model in $(CHECKS_SCAN_MODELS); do echo "-v $$model"; done; \
	  echo $(CHECKS_BUILD)/reset/mxu_tile_gates.v; \
	  echo scripts/checks/reset_x_tile_tb.sv; } > $(CHECKS_BUILD)/reset/tile_gates.f
	$(call simulate,$(CHECKS_BUILD)/reset/tile_gates.f,reset_x_tile_tb,$(CHECKS_BUILD)/reset/tile_gates.log,$(SIM_GATE_OPTIONS) -DGATE_LEVEL)

# Scan shift through every chain of each level's routed layout. At the top
# each tile is simulated from its own layout, so the tiles' chains are shifted
# from the top's ports too.
.PHONY: check-scan check-scan-tile check-scan-top
CHECKS_SCAN_MODELS := $(foreach family,AO INVBUF OA SIMPLE,$(CHECKS_CELL_MODELS)/asap7sc7p5t_$(family)_RVT_TT_201020.v) \
	$(CHECKS_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECKS_CELL_MODELS)/empty.v
CHECK_TILE_STITCH ?= $(TILE_BUILD)/orfs/reports/asap7/mxu_tile/base/scan_chains.txt
CHECK_TOP_STITCH ?= $(PROJECT_ROOT)/build/mxu/orfs/reports/asap7/mxu/base/scan_chains.txt

check-scan: check-scan-tile check-scan-top

check-scan-tile: $(call routed_tile,$(CHECK_TILE_LAYOUT))
	@test -n "$(CHECK_TILE_LAYOUT)" || { echo "scan shift mxu_tile: FAIL no placed or routed netlist"; exit 1; }
	rm -rf $(CHECKS_BUILD)/scan/mxu_tile
	python3 scripts/checks/scan_shift.py $(CHECK_TILE_LAYOUT) --top mxu_tile --stitch $(CHECK_TILE_STITCH) \
		--lef $(CHECKS_LEFS) --cell-models $(CHECKS_SCAN_MODELS) --work $(CHECKS_BUILD)/scan/mxu_tile
	$(call simulate,$(CHECKS_BUILD)/scan/mxu_tile/files.f,scan_shift_tb,$(CHECKS_BUILD)/scan/mxu_tile/sim.log,$(SIM_GATE_OPTIONS))

check-scan-top: $(call routed_top,$(CHECK_TOP_LAYOUT)) $(call routed_tile,$(CHECK_TILE_LAYOUT))
	@test -n "$(CHECK_TOP_LAYOUT)" || { echo "scan shift mxu: FAIL no placed or routed netlist"; exit 1; }
	@test -n "$(CHECK_TILE_LAYOUT)" || { echo "scan shift mxu: FAIL no layout of the tile"; exit 1; }
	rm -rf $(CHECKS_BUILD)/scan/mxu
	python3 scripts/checks/scan_shift.py $(CHECK_TOP_LAYOUT) --top mxu --chains 4 \
		--block-layout mxu_tile $(CHECK_TILE_LAYOUT) $(CHECK_TILE_STITCH) \
		--stitch $(CHECK_TOP_STITCH) --lef $(CHECKS_LEFS) $(CHECK_TILE_LEF) --cell-models $(CHECKS_SCAN_MODELS) \
		--work $(CHECKS_BUILD)/scan/mxu
	$(call simulate,$(CHECKS_BUILD)/scan/mxu/files.f,scan_shift_tb,$(CHECKS_BUILD)/scan/mxu/sim.log,$(SIM_GATE_OPTIONS))

# Flat timing of the top with all its tiles, each mode at the slow and fast
# corners. Each level comes from the best source that exists: the sign-off
# run's netlist and extraction, the flow's final netlist and extraction, or
# the placed layout with wires estimated from placement.
.PHONY: check-flat-timing
CHECK_FLAT_MODES ?= func shift
CHECK_FLAT_SDC_DIR ?= constraints
CHECK_FLAT_CORNERS ?= slow fast
CHECKS_FLAT := $(CHECKS_BUILD)/flat
flat_libs = $(foreach family,AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib, \
	$(foreach vt,LVT RVT SLVT,$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(family))))
FLAT_LIBS_slow := $(call flat_libs,SS)
FLAT_LIBS_fast := $(call flat_libs,FF)

# Whole sign-off runs whose netlists and extraction stand first, one a level;
# sign-off names its extractions by corner (SS, FF)
FLAT_RUN_mxu_tile ?= $(PROJECT_ROOT)/build/signoff/mxu_tile
FLAT_RUN_mxu ?= $(PROJECT_ROOT)/build/signoff/mxu

# Source of one level: $(1) level, $(2) folder of its final files (the
# released top's for the top)
flat_source = $(if $(wildcard $(FLAT_RUN_$(1))/parasitics/SS.spef),signoff,$(if $(wildcard $(2)/$(1).spef),final,placed))
FLAT_TILE_SOURCE ?= $(call flat_source,mxu_tile,$(TILE_FINAL))
FLAT_TOP_SOURCE ?= $(call flat_source,mxu,$(TOP_RELEASE))

# Netlist and parasitics of a level for a corner: $(1) level, $(2) folder of its final files, $(3) source, $(4) corner
flat_netlist = $(if $(filter signoff,$(3)),$(FLAT_RUN_$(1))/layout/final.v,$(if $(filter final,$(3)),$(2)/$(1).v,$(CHECKS_FLAT)/$(1).v))
flat_spef = $(if $(filter signoff,$(3)),$(FLAT_RUN_$(1))/parasitics/$(if $(filter slow,$(4)),SS,FF).spef,$(if $(filter final,$(3)),$(2)/$(1).spef,$(CHECKS_FLAT)/$(1).spef))
FLAT_TILE_NETLIST = $(call flat_netlist,mxu_tile,$(TILE_FINAL),$(FLAT_TILE_SOURCE))
FLAT_TOP_NETLIST = $(call flat_netlist,mxu,$(TOP_RELEASE),$(FLAT_TOP_SOURCE))
FLAT_CLOCKS = $(if $(filter placed,$(FLAT_TILE_SOURCE) $(FLAT_TOP_SOURCE)),ideal,propagated)
CHECK_FLAT_TILE_DEF ?= $(call first_built,$(TILE_BUILD)/final/mxu_tile.def $(TILE_BUILD)/place.def)
CHECK_FLAT_TOP_DEF ?= $(call first_built,$(TOP_RELEASE)/mxu.def $(PROJECT_ROOT)/build/mxu/place.def)

# A level read from a sign-off run or from the flow's final files depends on
# its routed layout, and a sign-off run must have judged the layout as built
flat_routed = $(if $(filter placed,$(2)),,$(1))
check-flat-timing: $(call flat_routed,$(TILE_FINAL)/mxu_tile.def,$(FLAT_TILE_SOURCE)) \
	$(call flat_routed,$(TOP_RELEASE)/mxu.def,$(FLAT_TOP_SOURCE))
	@echo "flat timing: tile from its $(FLAT_TILE_SOURCE) layout ($(FLAT_TILE_NETLIST))"
	@echo "flat timing: top from its $(FLAT_TOP_SOURCE) layout ($(FLAT_TOP_NETLIST))"
ifeq ($(FLAT_TILE_SOURCE),signoff)
	python3 scripts/checks/judged_layout.py --label "flat timing" --report $(FLAT_RUN_mxu_tile)/report.json \
		$(patsubst $(PROJECT_ROOT)/%,%,$(TILE_FINAL))/mxu_tile.def
endif
ifeq ($(FLAT_TOP_SOURCE),signoff)
	python3 scripts/checks/judged_layout.py --label "flat timing" --report $(FLAT_RUN_mxu)/report.json \
		$(patsubst $(PROJECT_ROOT)/%,%,$(TOP_RELEASE))/mxu.def
endif
	mkdir -p $(CHECKS_FLAT)
ifeq ($(FLAT_TILE_SOURCE),placed)
	@test -n "$(CHECK_FLAT_TILE_DEF)" || { echo "flat timing: FAIL no layout of the tile"; exit 1; }
	FLAT_LEFS="$(CHECKS_LEFS)" FLAT_LIBS="$(FLAT_LIBS_slow)" FLAT_DEF=$(CHECK_FLAT_TILE_DEF) \
	FLAT_VERILOG=$(FLAT_TILE_NETLIST) FLAT_SPEF=$(CHECKS_FLAT)/mxu_tile.spef \
		$(call pnr_script,scripts/checks/flat_export.tcl,$(CHECKS_FLAT)/export_mxu_tile.log)
endif
ifeq ($(FLAT_TOP_SOURCE),placed)
	@test -n "$(CHECK_FLAT_TOP_DEF)" || { echo "flat timing: FAIL no layout of the top"; exit 1; }
	FLAT_LEFS="$(CHECKS_LEFS) $(CHECK_TILE_LEF)" FLAT_LIBS="$(FLAT_LIBS_slow) $(TILE_VIEWS)/mxu_tile_slow.lib" \
	FLAT_DEF=$(CHECK_FLAT_TOP_DEF) FLAT_VERILOG=$(FLAT_TOP_NETLIST) FLAT_SPEF=$(CHECKS_FLAT)/mxu.spef \
		$(call pnr_script,scripts/checks/flat_export.tcl,$(CHECKS_FLAT)/export_mxu.log)
endif
	@status=0; \
	for mode in $(CHECK_FLAT_MODES); do \
		for corner in $(CHECK_FLAT_CORNERS); do \
			case $$corner in \
				slow) libs="$(FLAT_LIBS_slow)"; \
					tile_spef=$(call flat_spef,mxu_tile,$(TILE_FINAL),$(FLAT_TILE_SOURCE),slow); \
					top_spef=$(call flat_spef,mxu,$(TOP_RELEASE),$(FLAT_TOP_SOURCE),slow);; \
				*) libs="$(FLAT_LIBS_fast)"; \
					tile_spef=$(call flat_spef,mxu_tile,$(TILE_FINAL),$(FLAT_TILE_SOURCE),fast); \
					top_spef=$(call flat_spef,mxu,$(TOP_RELEASE),$(FLAT_TOP_SOURCE),fast);; \
			esac; \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=$(CHECK_FLAT_SDC_DIR)/mxu.$$mode.sdc \
			FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
			FLAT_TILE_SPEF=$$tile_spef FLAT_TOP_SPEF=$$top_spef FLAT_CLOCKS=$(FLAT_CLOCKS) \
				$(call pnr_script,scripts/checks/flat_timing.tcl,$(CHECKS_FLAT)/$$mode.$$corner.log) || status=1; \
			grep -E "^flat timing|^FIGURE" $(CHECKS_FLAT)/$$mode.$$corner.log; \
			grep -q "^flat timing: PASS" $(CHECKS_FLAT)/$$mode.$$corner.log || status=1; \
		done; \
	done; \
	basis="tile $(FLAT_TILE_SOURCE), top $(FLAT_TOP_SOURCE), $(FLAT_CLOCKS) clocks"; \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL ($$basis)"; exit 1; fi; \
	case "$(FLAT_TILE_SOURCE) $(FLAT_TOP_SOURCE)" in \
		"signoff signoff") echo "flat timing: PASS ($$basis)";; \
		*) echo "flat timing: PASS as an estimate only ($$basis); the sign-off figure needs both levels extracted by sign-off";; \
	esac

# Every own check of this file that needs a layout or a simulation
.PHONY: check-own
check-own:
	$(MAKE) --no-print-directory -k check-fanout check-reset-sim check-scan check-flat-timing check-equivalence check-spares

# Spares of each routed level: every cluster whole, every register within
# 25 um of a whole cluster, the spares at 1.5 to 3% of the cell area, and at
# the top a spare clock gate in each clock region
.PHONY: check-spares check-spares-tile check-spares-top
SPARES_REACH ?= 25
check-spares: check-spares-tile check-spares-top

check-spares-tile: $(TILE_FINAL)/mxu_tile.def scripts/checks/spares.tcl
	mkdir -p $(CHECKS_BUILD)/spares
	SPARES_LEVEL=mxu_tile SPARES_ODB=$(TILE_RESULTS)/6_final.odb SPARES_MIX="$(TILE_SPARE_MIX)" \
	SPARES_REACH=$(SPARES_REACH) SPARES_SHARE="1.5 3" \
		$(call pnr_script,scripts/checks/spares.tcl,$(CHECKS_BUILD)/spares/mxu_tile.log) || true
	grep -E "^spares|^FIGURE" $(CHECKS_BUILD)/spares/mxu_tile.log
	grep -q "^spares check: 0 failures" $(CHECKS_BUILD)/spares/mxu_tile.log

check-spares-top: $(TOP_RELEASE)/mxu.def scripts/checks/spares.tcl
	mkdir -p $(CHECKS_BUILD)/spares
	SPARES_LEVEL=mxu SPARES_ODB=$(TOP_RELEASE)/mxu.odb SPARES_MIX="$(TOP_SPARE_MIX)" \
	SPARES_REACH=$(SPARES_REACH) SPARES_SHARE="1.5 3" SPARES_REGIONS=1 MXU_FLOW=$(PROJECT_ROOT)/flow/mxu \
	MXU_FLOORPLAN_TCL=$(TOP_BUILD)/floorplan/floorplan.tcl \
		$(call pnr_script,scripts/checks/spares.tcl,$(CHECKS_BUILD)/spares/mxu.log) || true
	grep -E "^spares|^FIGURE" $(CHECKS_BUILD)/spares/mxu.log
	grep -q "^spares check: 0 failures" $(CHECKS_BUILD)/spares/mxu.log
