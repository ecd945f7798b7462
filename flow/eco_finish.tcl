source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_routed.odb eco_start.sdc
source [file join $::env(CAYENNE_FLOW) eco_procs.tcl]
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco_state.tcl

# what the patch changed
report_patch $released $::env(ECO_REPORT)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
