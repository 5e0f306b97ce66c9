# Simulator commands of the own checks

SIM_TOOL := poppy

# Run a four-state simulation: $(1) file list, $(2) bench top, $(3) log,
# $(4) more options. A run passes only when the simulator exits 0 and the
# bench printed its PASS line; $$error, a failed assertion, a crash and the
# time-out fail it.
define simulate
	@timeout 1200 $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) $(4) > $(3) 2>&1; \
		status=$$?; grep -E "PASS|FAIL|FIGURE|ERROR" $(3) | tail -30; \
		if [ $$status -ne 0 ]; then echo "$(2): FAIL the simulator exited with $$status (log $(3))"; exit 1; fi; \
		grep -q ": PASS$$" $(3) || { echo "$(2): FAIL no PASS line in $(3)"; exit 1; }
endef

# Simulation options for a netlist with the kit's cell models
SIM_GATE_OPTIONS := -nospecify
