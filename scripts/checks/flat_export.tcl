# Netlist and wire estimate of a placed level

# Read the placed level
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_def $::env(FLAT_DEF)
puts "flat export: [llength [[ord::get_db_block] getInsts]] instances in $::env(FLAT_DEF)"

# Write the netlist that the flat run links
write_verilog $::env(FLAT_VERILOG)

# Estimate the wires from the placement with the kit's layer values
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
puts "flat export: wrote $::env(FLAT_VERILOG) and $::env(FLAT_SPEF)"
