# Top-level limits
kind = "block"
kit = "asap7"
cells = 28000

# Functional clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# Scan shift clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Operation link
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]

# Load link
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Store link
[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# Completion flags
[[timing.port]]
name = "cpl_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# L2 fill bus
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# Share of the 3% static drop
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained throughput against 8 multiply-accumulates per lane per cycle
[[goal]]
figure = "mac_efficiency"
value = "bench_workload_macs / (8 * bench_lanes * bench_workload_cycles)"
min = 0.90

# Outline at RTL freeze: sixteen tiles at 60% utilization, their channels and the west control strip (425.088 x 223.56 um)
[[goal]]
figure = "die_area_um2"
max = 95100
