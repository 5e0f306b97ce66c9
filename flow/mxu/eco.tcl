# Repair of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(MXU_FLOW)/route_eco.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
