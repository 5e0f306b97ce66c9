# Setup repair of the placement

# The flow's repair step sets no cells to avoid, unlike its other steps
set_dont_use $::env(DONT_USE_CELLS)

# Repair settings of the top
source $::env(ROUTER_HOOKS)/repair_settings.tcl
