# Parasitics of a routed level

# Read the cells' timing views first, since the layer values below are in
# their units
foreach library $::env(EXTRACT_LIBS) {
    read_liberty $library
}
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Take the kit's via resistances, which the technology LEF leaves out
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Extract with the kit's rules and write the file that timing and the views read
puts "extraction: [file tail $::env(EXTRACT_DEF)]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: wrote $::env(EXTRACT_SPEF)"
