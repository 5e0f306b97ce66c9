# Layout export for the open tools

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MXU_STAGE).odb $::env(MXU_STAGE).sdc
write_def $::env(RESULTS_DIR)/$::env(MXU_STAGE).def
