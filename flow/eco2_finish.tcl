source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_routed.odb eco2_start.sdc
source [file join $::env(CAYENNE_FLOW) eco_procs.tcl]
source [file join $::env(CAYENNE_FLOW) eco2_procs.tcl]
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco2_state.tcl

# what the ECO changed
report_eco $released $::env(ECO_REPORT)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco2_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
