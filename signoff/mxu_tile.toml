include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/mxu_tile/synth/mxu_tile.v"
def = "build/mxu_tile/final/mxu_tile.def"
gds = "build/mxu_tile/final/mxu_tile.gds"

# Drivers and loads of every pin
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Inputs from the spine registers beside the tile
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = "bcst_*"
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = "ldw_*"
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.60]

# Read-out to the gather in the top's west region
[[timing.port]]
name = "rdo_*"
modes = ["func"]
output_ns = [0.0, 0.70]

# Scan chains
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.70]

# Scan chains while shifting. The first entry that matches a port binds, so
# these come before the shift mode's "*" entry, which binds every other pin
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# Every other pin while shifting, where only the chains carry data
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Functional mode
[[mode]]
name = "func"
sdc = ["constraints/mxu_tile.func.sdc"]

# Scan shift mode
[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile.shift.sdc"]

# Scan flops and chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
