# Decap trial: release 1.1's final database with its fillers taken out and the
# rows filled again with decap cells first, for a DRC run of the streamed GDS.
# No wire and no other cell changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design trial_start.odb trial_start.sdc
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if { [string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::info FLW 90 "decap trial: $removed fillers removed"

# the decap cells are seven and four sites wide, and the kit's one- and two-site
# fillers take what remains of a gap
filler_placement -prefix TRIAL_DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match TRIAL_DECAP_* [$inst getName]] } {
    dict incr count $master
  }
}
dict for {master n} $count {
  utl::info FLW 91 "decap trial: $n $master"
}
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/trial_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
