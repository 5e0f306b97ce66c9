include = ["signoff/mxu.limits.toml", "signoff/mxu_power.toml"]
design = "design.json"
patience = 4

# The released top is release 1.3's routed top with a metal-only ECO
# (eco/mxu/lane_enable_keep.eco). Its netlist is compared with the current
# RTL synthesized alone, and its layout with the routed top that the ECO
# started from.
[files]
synth = "build/mxu/synth_rtl/mxu.v"
def = "build/mxu/release/mxu.def"
gds = "build/mxu/release/mxu.gds"

# A metal-only ECO keeps every cell of its start in place, fill included
[frozen]
start = "build/mxu/final/mxu.def"
keep = ["ports", "placement", "clock_tree", "base_layers", "pins", "pin_order", "outline"]

# Hardened lane tile
[[macro]]
name = "mxu_tile"
lef = "build/mxu_tile/views/mxu_tile.lef"
gds = "build/mxu_tile/final/mxu_tile.gds"
lib = { slow = "build/mxu_tile/views/mxu_tile_slow.lib", fast = "build/mxu_tile/views/mxu_tile_fast.lib", typical = "build/mxu_tile/views/mxu_tile_typical.lib" }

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

# Scan chains while shifting. The first entry that matches a port binds, so
# these come before the shift mode's "*" entry, which binds every other pin
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Every other pin while shifting, where only the chains carry data
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Operation packet bits that no operation reads
[[allow]]
what = "unread_input"
names = ["op_data[5]", "op_data[6]", "op_data[7]", "op_data[8]", "op_data[9]", "op_data[10]", "op_data[11]", "op_data[12]", "op_data[13]", "op_data[14]", "op_data[15]", "op_data[32]", "op_data[33]", "op_data[34]", "op_data[35]", "op_data[36]", "op_data[37]", "op_data[38]", "op_data[39]", "op_data[40]", "op_data[41]", "op_data[42]", "op_data[43]", "op_data[44]", "op_data[45]", "op_data[46]", "op_data[47]", "op_data[48]", "op_data[49]", "op_data[50]", "op_data[51]", "op_data[52]", "op_data[53]"]
reason = "bits 53:32 of the operation packet are reserved and bits 15:5 carry no operand of any opcode (interface document, Operation packet), so the top ignores them"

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
