include = ["signoff/mxu.limits.toml", "signoff/mxu_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/mxu/synth/mxu.v"
def = "build/mxu/final/mxu.def"
gds = "build/mxu/final/mxu.gds"

# Hardened lane tile
[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/views/mxu_tile.lef"
gds = "build/mxu_tile/final/mxu_tile.gds"
lib = { slow = "build/mxu_tile/views/mxu_tile_slow.lib", fast = "build/mxu_tile/views/mxu_tile_fast.lib", typical = "build/mxu_tile/views/mxu_tile_typical.lib" }

# Every pin while shifting, where only the chains carry data
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Reset from the core
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.50]

# Scan chains
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.20]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/mxu.func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/mxu.shift.sdc"]

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
