# Qena-MXU build

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Kit views that scripts outside the flow read
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Remove a target whose recipe failed, so that the next call runs it again
# instead of taking a partly written file for a newer one than its stamp
.DELETE_ON_ERROR:

.PHONY: help FORCE
help:
	@echo "make synth-tile      synthesize the lane tile"
	@echo "make place-tile      floorplan, scan and place the tile, with timing and a picture"
	@echo "make ci-tile         the tile through global placement, its checks and equivalence"
	@echo "make views-tile      hand-off views of the routed tile"
	@echo "make synth-top       synthesize the top with the tile as a hardened block"
	@echo "make final-tile      the tile through clock tree, routing and GDS"
	@echo "make floorplan-top place-top cts-top route-top eco-top final-top views-top"
	@echo "                     the top's stages to GDS, with the repair of the routed top (eco-top), its views"
	@echo "make release-top     the released top: the routed top with the metal-only ECO of the release"
	@echo "make synth-top-rtl   the current RTL of the top synthesized, for equivalence with the released top"
	@echo "make stage-slack-tile the DPU stage slack report of the routed tile"
	@echo "make check-own       flop fanout, reset, scan shift, flat timing and equivalence checks"
	@echo "make handoff         both levels' hand-off files, manifest and view cross-check in build/handoff"
	@echo "make ci              the continuous integration run"
	@echo "make signoff         every level to GDS, the sign-off runs and the own checks"
	@echo "make pictures        the README's layout pictures from the routed levels"
	@echo "make metal-eco-top ECO=NAME, metal-eco-tile ECO=NAME"
	@echo "                     metal-only ECO of eco/mxu/NAME.eco or eco/mxu_tile/NAME.eco on the routed level"

FORCE:

# Port timing of a routed level by the sign-off timer (OpenSTA), for its
# timing views: $(1) cell libraries, $(2) netlist, $(3) parasitics,
# $(4) constraints, $(5) top, $(6) report
SIGNOFF_TIMER ?= sta
define port_timing
	mkdir -p $(dir $(6))
	PORTS_LIBS="$(strip $(1))" PORTS_NETLIST=$(2) PORTS_SPEF=$(3) PORTS_SDC=$(4) PORTS_TOP=$(5) PORTS_REPORT=$(6) \
		$(SIGNOFF_TIMER) -no_splash -exit flow/common/port_timing.tcl > $(basename $(6)).log 2>&1 \
		|| (tail -20 $(basename $(6)).log; exit 1)
	tail -1 $(basename $(6)).log
endef

include tools/tools.mk
include flow/mxu_tile/rules.mk

# Top synthesis, with each tile a hardened block
TOP_SYNTH := $(PROJECT_ROOT)/build/synth/mxu
TOP_SDC := constraints/mxu.func.sdc
TOP_RTL = $(sort $(wildcard rtl/*.sv))

# The top's layout is release 1.3's, and release 1.4 changes it in metal
# alone (eco/mxu). Its synthesis reads release 1.3's RTL: each file of
# eco/mxu/base/rtl stands in for the file of its name in rtl/.
TOP_BASE_RTL_FILES := $(wildcard eco/mxu/base/rtl/*.sv)
TOP_BASE_RTL = $(foreach file,$(TOP_RTL),$(or $(filter %/$(notdir $(file)),$(TOP_BASE_RTL_FILES)),$(file)))

# The routed tile's slow timing view gives the tile's port timing. It is a
# prerequisite of synthesis, so that one make call that builds the tile and
# the top synthesizes the same top as separate calls. Synthesis, the top's
# layout, sign-off and the hand-off read the same views.
TOP_TILE_VIEW := $(TILE_VIEWS)/mxu_tile_slow.lib

.PHONY: synth-top
synth-top: $(TOP_SYNTH)/mxu.v

$(PROJECT_ROOT)/build/stamps/synth-top.in: $(TOP_TILE_VIEW) FORCE
	@flow/common/stamp.sh $@ $(TOP_BASE_RTL) $(TOP_SDC) $(TOP_TILE_VIEW) tools/synth.tcl tools/tools.mk \
		flow/common/cell_summary.py "$(SYNTH_LIBS)" "$(SYNTH_DONT_USE)"

# Netlist, cell report and the copy that the layout reads, written together
$(TOP_SYNTH)/mxu.v $(TOP_SYNTH)/cells.txt $(PROJECT_ROOT)/build/mxu/synth/mxu.v &: $(PROJECT_ROOT)/build/stamps/synth-top.in
	$(call synthesize,$(TOP_SYNTH),mxu,$(TOP_BASE_RTL),mxu_tile,$(TOP_SDC),$(TOP_TILE_VIEW))
	python3 flow/common/cell_summary.py $(TOP_SYNTH)/cells.txt | tee $(TOP_SYNTH)/counts.txt
	mkdir -p $(PROJECT_ROOT)/build/mxu/synth
	cp $(TOP_SYNTH)/mxu.v $(PROJECT_ROOT)/build/mxu/synth/mxu.v

# The current RTL synthesized alone, which sign-off and the equivalence check
# compare the ECO'd top with
TOP_RTL_SYNTH := $(PROJECT_ROOT)/build/synth/mxu_rtl

.PHONY: synth-top-rtl
synth-top-rtl: $(TOP_RTL_SYNTH)/mxu.v

$(PROJECT_ROOT)/build/stamps/synth-top-rtl.in: $(TOP_TILE_VIEW) FORCE
	@flow/common/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) $(TOP_TILE_VIEW) tools/synth.tcl tools/tools.mk \
		flow/common/cell_summary.py "$(SYNTH_LIBS)" "$(SYNTH_DONT_USE)"

$(TOP_RTL_SYNTH)/mxu.v $(PROJECT_ROOT)/build/mxu/synth_rtl/mxu.v &: $(PROJECT_ROOT)/build/stamps/synth-top-rtl.in
	$(call synthesize,$(TOP_RTL_SYNTH),mxu,$(TOP_RTL),mxu_tile,$(TOP_SDC),$(TOP_TILE_VIEW))
	python3 flow/common/cell_summary.py $(TOP_RTL_SYNTH)/cells.txt | tee $(TOP_RTL_SYNTH)/counts.txt
	mkdir -p $(PROJECT_ROOT)/build/mxu/synth_rtl
	cp $(TOP_RTL_SYNTH)/mxu.v $(PROJECT_ROOT)/build/mxu/synth_rtl/mxu.v

# Top level floorplan and placement
-include flow/mxu/rules.mk

# Own checks and continuous integration
include scripts/checks/checks.mk
include flow/handoff.mk
include flow/metal_eco.mk

# Continuous integration: model, cases, the documents' parse, benches with
# coverage and mutants, the tile through global placement with its checks and
# equivalence, the tile's views and the top through global placement with its
# floorplan check, and early sign-off runs of both levels. The goals are judged by the whole
# sign-off runs: the outline goal needs a layout, which CI does not build.
.PHONY: ci test-model test-cases check-docs
test-model:
	python3 model/test_arith.py
	python3 model/test_model.py

test-cases:
	rm -rf build/cases
	python3 tests/make_cases.py --out build/cases
	diff -r build/cases tests/cases
	@echo "generated cases equal the committed ones"

# Every reStructuredText file of doc/ and runs/ parses without a warning. The
# docutils package comes from the distribution (.ci/run installs it), so its
# interpreter is the system's.
DOCS_PYTHON ?= /usr/bin/python3
check-docs:
	$(DOCS_PYTHON) scripts/checks/rst_parse.py doc runs

ci: check-tools test-model test-cases check-docs
	@echo "ci: check-tools, test-model, test-cases and check-docs passed"
	@passed=4; failed=0; \
	for step in \
		"signoff run signoff/mxu_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-mxu_tile" \
		"signoff run signoff/mxu.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-mxu" \
		"$(MAKE) ci-tile check-floorplan-tile check-slvt-tile $(TILE_BUILD)/ci/global_place.def" \
		"$(MAKE) views-tile synth-top synth-top-rtl check-slvt-top check-floorplan-top" \
		"signoff run signoff/mxu_tile.toml --early $(TILE_BUILD)/ci/global_place.def --out build/signoff/ci-early-mxu_tile" \
		"signoff run signoff/mxu.toml --early build/mxu/synth/mxu.v --out build/signoff/ci-early-mxu"; do \
		echo "ci: $$step"; \
		if $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: FAIL $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# README pictures, reduced from the flow's pictures of the routed levels
.PHONY: pictures
pictures: $(TILE_BUILD)/final.png $(PROJECT_ROOT)/build/mxu/final.png
	convert $(TILE_BUILD)/final.png -resize 900x -colors 32 -strip PNG8:doc/images/mxu_tile_routed.png
	convert $(PROJECT_ROOT)/build/mxu/final.png -resize 900x -colors 32 -strip PNG8:doc/images/mxu_routed.png

# Sign-off of every level from a clean checkout: the tile to GDS with its
# views and whole sign-off run, then the top, then the own checks. Every step
# runs, and the target fails if any of them failed.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) final-tile views-tile || status=1; \
	signoff run signoff/mxu_tile.toml || status=1; \
	$(MAKE) synth-top final-top release-top synth-top-rtl views-top || status=1; \
	signoff run signoff/mxu.toml || status=1; \
	$(MAKE) -k stage-slack-tile check-own check-floorplan-tile check-floorplan-top check-slvt-tile check-slvt-top \
		check-power-sources || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a step failed"; exit 1; fi; \
	echo "make signoff: every step passed"
