# After global placement

# Stitch the scan chains first, so that no spare flop joins a chain
source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/spares.tcl
