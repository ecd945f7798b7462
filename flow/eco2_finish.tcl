source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_routed.odb eco2_start.sdc
source [file join $::env(CAYENNE_FLOW) eco_procs.tcl]
source [file join $::env(CAYENNE_FLOW) eco2_procs.tcl]
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco2_state.tcl

# every spare and tie cell and every tie net still marked do-not-touch
set marked 0
set unmarked {}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    if { [$inst isDoNotTouch] } { incr marked } else { lappend unmarked [$inst getName] }
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tie [$net getName]] } {
    if { [$net isDoNotTouch] } { incr marked } else { lappend unmarked [$net getName] }
  }
}
if { [llength $unmarked] > 0 || $marked == 0 } {
  utl::error FLW 105 "[llength $unmarked] spare cells or tie nets without do-not-touch: [lrange $unmarked 0 4]"
}
utl::info FLW 106 "$marked spare cells, tie cells and tie nets marked do-not-touch"

# what the ECO changed
report_eco $released $::env(ECO_REPORT)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco2_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
