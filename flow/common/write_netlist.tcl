# Netlist of a placed level

read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_FILE)
