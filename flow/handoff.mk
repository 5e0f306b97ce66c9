# Hand-off to chip integration

# Build folder that holds the layouts and reports, and the folder that gets
# the copies. Another build folder can stand in, with handoff-collect.
HANDOFF_BUILD ?= $(PROJECT_ROOT)/build
HANDOFF_OUT ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_CHECK ?= $(PROJECT_ROOT)/build/checks/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Whole sign-off runs whose extractions are handed off, one for each corner
HANDOFF_SIGNOFF_mxu_tile ?= build/signoff/mxu_tile
HANDOFF_SIGNOFF_mxu ?= build/signoff/mxu

# Routed layouts: the tile's final one, and the released top, which is the
# routed top with the release's metal-only ECO. The routed top that the ECO
# started from goes to database/base, since sign-off's frozen check judged
# it too.
HANDOFF_LAYOUT_mxu_tile := build/mxu_tile/final
HANDOFF_DATABASE_mxu_tile := build/mxu_tile/orfs/results/asap7/mxu_tile/base/6_final.odb
HANDOFF_TIMING_mxu_tile := build/mxu_tile/reports/final.txt
HANDOFF_LAYOUT_mxu := build/mxu/release
HANDOFF_DATABASE_mxu := build/mxu/release/mxu.odb
HANDOFF_TIMING_mxu := build/mxu/release/reports/final.txt

# Entries DESTINATION=SOURCE=TARGET. A source under build/ is taken from
# HANDOFF_BUILD, any other from the checkout. The flow's own extraction is the
# one that the Liberty views were written from.
handoff_views = \
	gds/$(1).gds=build/$(1)/views/$(1).gds=$(2) \
	lef/$(1).lef=build/$(1)/views/$(1).lef=$(2) \
	$(foreach corner,slow typical fast,lib/$(1)_$(corner).lib=build/$(1)/views/$(1)_$(corner).lib=$(2) \
		lib/$(1)_shift_$(corner).lib=build/$(1)/views/$(1)_shift_$(corner).lib=$(2)) \
	netlist/$(1).v=build/$(1)/views/$(1).v=$(2) \
	spef/$(1).flow.spef=build/$(1)/views/$(1).spef=$(2) \
	spef/$(1)_slow.spef=$(HANDOFF_SIGNOFF_$(1))/parasitics/SS.spef=signoff \
	spef/$(1)_typical.spef=$(HANDOFF_SIGNOFF_$(1))/parasitics/TT.spef=signoff \
	spef/$(1)_fast.spef=$(HANDOFF_SIGNOFF_$(1))/parasitics/FF.spef=signoff \
	$(foreach mode,func shift,sdc/$(1).$(mode).sdc=constraints/$(1).$(mode).sdc=committed) \
	database/$(1).odb=$(HANDOFF_DATABASE_$(1))=$(3) \
	database/$(1).def=$(HANDOFF_LAYOUT_$(1))/$(1).def=$(3) \
	reports/final_timing.txt=$(HANDOFF_TIMING_$(1))=$(3) \
	reports/scan_chains.txt=build/$(1)/orfs/reports/asap7/$(1)/base/scan_chains.txt=$(4) \
	reports/fanout_synthesized.txt=build/checks/fanout/$(1).$(1).v.txt=check-fanout \
	reports/fanout_routed.txt=build/checks/fanout/$(1).$(1).def.txt=check-fanout \
	reports/signoff.json=$(HANDOFF_SIGNOFF_$(1))/report.json=signoff

HANDOFF_RUNS_mxu_tile := runs.rst trial-synthesis.rst tile-route.rst checks-flop-fanout.rst checks-scan-shift.rst \
	checks-reset-sim.rst mutants-first.rst handoff-views.rst
HANDOFF_RUNS_mxu = $(notdir $(wildcard runs/*.rst))

HANDOFF_FILES_mxu_tile = $(call handoff_views,mxu_tile,views-tile,final-tile,global-place-tile) \
	reports/stage_slack.txt=build/mxu_tile/reports/stage_slack.txt=stage-slack-tile \
	$(foreach record,$(HANDOFF_RUNS_mxu_tile),runs/$(record)=runs/$(record)=committed)
HANDOFF_FILES_mxu = $(call handoff_views,mxu,views-top,release-top,place-top) \
	database/base/mxu.def=build/mxu/final/mxu.def=final-top \
	eco/$(TOP_RELEASE_ECO).eco=eco/mxu/$(TOP_RELEASE_ECO).eco=committed \
	reports/eco_net_slack.txt=build/mxu/release/reports/slack.txt=release-top \
	power/mxu_power.toml=signoff/mxu_power.toml=committed \
	$(foreach record,$(HANDOFF_RUNS_mxu),runs/$(record)=runs/$(record)=committed)

# Build what is missing, then copy and check. The extractions and reports of
# sign-off come from a whole sign-off run (make signoff).
.PHONY: handoff handoff-collect check-handoff
handoff: views-tile views-top stage-slack-tile check-fanout
	$(MAKE) --no-print-directory handoff-collect check-handoff

# Copy the files of both levels with a manifest of sizes, digests and targets
handoff-collect:
	python3 flow/handoff.py --build $(HANDOFF_BUILD) --root $(PROJECT_ROOT) --out $(HANDOFF_OUT) \
		--signoff-csv runs/signoff.csv \
		--level mxu_tile $(HANDOFF_FILES_mxu_tile) \
		--level mxu $(HANDOFF_FILES_mxu)

# Cross-check of the copied views: pins against the GDS at both levels, every
# port of both levels' timing views, read by the timer in a wrapper, against
# the routed level's own timing in both modes at the three corners, and the
# top's netlist on the tile's views
check-handoff:
	$(HANDOFF_PYTHON) scripts/checks/handoff_views.py \
		--tile-lef $(HANDOFF_OUT)/mxu_tile/lef/mxu_tile.lef --tile-gds $(HANDOFF_OUT)/mxu_tile/gds/mxu_tile.gds \
		--tile-netlist $(HANDOFF_OUT)/mxu_tile/netlist/mxu_tile.v \
		--tile-spef $(HANDOFF_OUT)/mxu_tile/spef/mxu_tile.flow.spef \
		--tile-sdc $(HANDOFF_OUT)/mxu_tile/sdc/mxu_tile.func.sdc \
		--tile-shift-sdc $(HANDOFF_OUT)/mxu_tile/sdc/mxu_tile.shift.sdc \
		$(foreach corner,slow typical fast,--tile-lib $(corner) $(HANDOFF_OUT)/mxu_tile/lib/mxu_tile_$(corner).lib \
			--tile-shift-lib $(corner) $(HANDOFF_OUT)/mxu_tile/lib/mxu_tile_shift_$(corner).lib) \
		$(foreach corner,slow typical fast,--cell-libs $(corner) "$(strip $(TILE_VIEW_LIBS_$(corner)))") \
		--top-lef $(HANDOFF_OUT)/mxu/lef/mxu.lef --top-gds $(HANDOFF_OUT)/mxu/gds/mxu.gds \
		--top-netlist $(HANDOFF_OUT)/mxu/netlist/mxu.v --top-spef $(HANDOFF_OUT)/mxu/spef/mxu.flow.spef \
		--top-sdc $(HANDOFF_OUT)/mxu/sdc/mxu.func.sdc --top-shift-sdc $(HANDOFF_OUT)/mxu/sdc/mxu.shift.sdc \
		$(foreach corner,slow typical fast,--top-lib $(corner) $(HANDOFF_OUT)/mxu/lib/mxu_$(corner).lib \
			--top-shift-lib $(corner) $(HANDOFF_OUT)/mxu/lib/mxu_shift_$(corner).lib) \
		--top-libs $(FLAT_LIBS_slow) --cell-lefs $(CHECKS_LEFS) \
		--layer-map $(ASAP7_DIR)/KLayout/asap7.lyt --tiles 16 --limit 2 \
		--ports-script scripts/checks/handoff_ports.tcl --link-script scripts/checks/handoff_link.tcl \
		--work $(HANDOFF_CHECK) --report $(HANDOFF_CHECK)/handoff_views.txt

# Tables of the integration notes, rewritten in place from the copied views,
# sign-off reports and constraints
.PHONY: integration-tables
integration-tables:
	python3 scripts/integration_tables.py --top-lef $(HANDOFF_OUT)/mxu/lef/mxu.lef \
		$(foreach level,mxu mxu_tile,$(foreach corner,slow typical fast,--lib $(level) $(corner) $(HANDOFF_OUT)/$(level)/lib/$(level)_$(corner).lib)) \
		$(foreach level,mxu mxu_tile,--signoff-report $(level) $(HANDOFF_OUT)/$(level)/reports/signoff.json) \
		--top-scan $(HANDOFF_OUT)/mxu/reports/scan_chains.txt --tile-scan $(HANDOFF_OUT)/mxu_tile/reports/scan_chains.txt \
		--sdc func constraints/mxu.func.sdc --sdc shift constraints/mxu.shift.sdc --doc doc/integration.rst
