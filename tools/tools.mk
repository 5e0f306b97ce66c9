# Tool commands
#
# Synthesis is gatesyn, place and route is laypnr (taken by the ORFS flow as
# its OpenROAD), equivalence is eqcheck. Nothing outside tools/ names them.

SYNTH_TOOL := gatesyn
PNR_TOOL := /usr/local/bin/laypnr
EQUIVALENCE_TOOL := eqcheck
PICTURE_TOOL := openroad
EXTRACTION_TOOL := openroad

THREADS := 4

# Scripts of the router's own commands, which the layout scripts source
export ROUTER_HOOKS := $(PROJECT_ROOT)/tools

# Slow corner libraries for synthesis, low threshold first
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := LVT RVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Cells that synthesis must not pick: the platform's congested sizes, scan
# flops and clock gates (placed by the flow and the RTL), DFFHQx4 and the
# other flops that have no scan twin, and latches.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx*

# Clock tree of the tile. laypnr's tree builder aims the leaves at a slew of
# 37.5 ps at the slow corner by default, which took up to 245 buffers (most
# BUFx10 and larger) for 3,242 registers and 17 to 22% of the tile's power.
# -max_slew is its own option. At 60 ps, about 48 ps at the typical corner
# against sign-off's limit of 60 ps there, the tree has 150 buffers and takes
# 0.45 mW at TT against 0.53 mW at 50 ps.
export TILE_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_slew 60

# Clock trees of the top, below its taps and clock gates. At the tree
# builder's default aim of 37.5 ps at the registers, the leaves were 383
# BUFx12 and the tree took 3.8 mW of the top's own 23.2 mW at TT. The top's
# trees aim at 60 ps at the slow corner, as the tile's do.
export TOP_CTS_ARGS := -max_slew 60

# Cells that layout must not pick; scan flops of the H kind may be resized
PNR_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHLx* DLLx*

# Run synthesis: $(1) output folder, $(2) top, $(3) sources, $(4) black boxes,
# $(5) constraints, $(6) timing views of the black boxes, $(7) synthesis
# period in ps in place of the constraints' clock (optional)
define synthesize
	rm -rf $(1)/stages
	mkdir -p $(1)
	SYNTH_TOP=$(2) SYNTH_OUT=$(1) SYNTH_RTL="$(3)" SYNTH_BLACKBOX="$(4)" SYNTH_SDC=$(5) SYNTH_MACRO_LIBS="$(6)" \
	SYNTH_PERIOD="$(7)" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 || (tail -20 $(1)/synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(1)/synth.log
endef

# Run a flow stage of ORFS on the router: $(1) flow settings, $(2) stage targets
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
		OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(PNR_DONT_USE)" $(2)
endef

# Run a Tcl script on the router: $(1) script, $(2) log
define pnr_script
	$(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# Draw a layout: $(1) script, $(2) log
define picture
	QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_splash $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# Extract a routed level's parasitics: $(1) script, $(2) log. laypnr's own
# extraction gave 8% more capacitance per net than OpenROAD's from the same
# rules, which sign-off uses, so the flow's timing and repairs read slews up
# to 20% high and setup up to 16 ps short.
define extraction
	$(EXTRACTION_TOOL) -exit -no_splash -threads 1 $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# Prove a netlist equal to the RTL with every register paired one to one, then
# list the pairs. Scan is held off, and the scan outputs, which the RTL ties
# low, are taken off both sides. The copy of the netlist has the flops' scan
# inputs tied low: they select nothing while scan_en is 0, and eqcheck's
# control rule otherwise reports the data pin of every linked flop as a pulse
# that the RTL cannot make. The kit's flops hold the complement of their data
# input, so a register may pair with its complement (polarity: either). The
# stage files get the black boxes' ports, without which eqcheck reads none of
# them. Where the clock tree has copied clock gates, as in the routed top,
# eqcheck's cloned_gates: allow lets the registers behind a copy pair with
# their registers in the RTL, the copy proved to act as its gate; a pass then
# names that setting, and equivalence_pairs.py maps each copy to its gate.
# $(1) work folder, $(2) top, $(3) sources, $(4) netlist, $(5) synthesis stages,
# $(6) black boxes (optional), $(7) copies of clock gates: refuse (default) or allow
define equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(2) --lib "$(SYNTH_LIBS)" $(foreach box,$(6),--blackbox $(box)) --remove-port scan_out \
		--findings $(1)/in/ref.found -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || (cat $(1)/ref.log; exit 1)
	python3 flow/common/strip_ports.py --top $(2) --port scan_out --tie-low SI $(4) $(1)/in/netlist.v
	cp -r $(5) $(1)/in/stages
	for stage in $(1)/in/stages/*.v; do cat $(1)/in/ref.v.boxes >> $$stage; done
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "registers: paired"; \
	  echo "cloned_gates: $(or $(7),refuse)"; \
	  echo "polarity: either"; \
	  echo "controls: plain"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "max_reported_differences: 1000"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'check.log'"; } > $(1)/job.yaml
	(cd $$(realpath $(1)) && timeout 2400 $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1); \
		status=$$?; tail -1 $(1)/run.log | cut -c1-400; \
		python3 tools/equivalence_pairs.py --level $(2) --report $(1)/report.json --reference $(1)/in/ref.v \
			--netlist $(1)/in/netlist.v --cloned-gates $(or $(7),refuse) --status $$status > $(1)/pairs.txt; \
		pairs=$$?; cat $(1)/pairs.txt; test $$status -eq 0 -a $$pairs -eq 0
endef

empty :=
space := $(empty) $(empty)
comma := ,

# Fail early when a tool of the flow is missing
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIVALENCE_TOOL) poppy; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
		echo "found $$tool"; \
	done

include tools/checks.mk
