source $::env(SCRIPTS_DIR)/load.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTED_DEF)
source [file join $::env(CAYENNE_FLOW) eco_procs.tcl]
source [file join $::env(CAYENNE_FLOW) eco2_procs.tcl]
source [file join $::env(CAYENNE_FLOW) eco3_procs.tcl]
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco3_state.tcl

# The DEF keeps no do-not-touch marks: unused spares, every tie cell and the
# remaining tie nets get theirs again, and the used spares stay free.
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match spare_g* $name] && ![dict exists $::eco3_used $name] } {
    $inst setDoNotTouch 1
    incr marked
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_tie [$net getName]] } {
    $net setDoNotTouch 1
    incr marked
  }
}
utl::info FLW 131 "$marked unused spares, tie cells and tie nets marked do-not-touch, [dict size $::eco3_used] spares used"

# no released cell moved or removed, fill included
set out [open $::env(RESULTS_DIR)/eco3_used.txt w]
foreach name [lsort [dict keys $::eco3_used]] {
  puts $out $name
}
close $out

check_moved $released
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
set cells [dict create]
dict for { name item } $released {
  if { ![dict exists $present $name] } {
    utl::error FLW 132 "$name is removed"
  }
  if { ![string match sg13g2_fill_* [lindex $item 2]] } {
    dict set cells $name $item
  }
}
report_eco $cells $::env(ECO_REPORT)
write_verilog $::env(RESULTS_DIR)/eco3_routed.v
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco3_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
