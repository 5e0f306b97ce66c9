# Lane tile limits
kind = "block"
kit = "asap7"
cells = 52000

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

# Share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Outline at RTL freeze: the tile at 60% utilization (95.04 x 49.14 um)
[[goal]]
figure = "die_area_um2"
max = 4675
