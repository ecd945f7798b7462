# A later ECO finds room in release 1.2: a scan flop placed by the first ECO's
# placement near the farthest register from a spare flop, on a copy of the
# final database that is not written back.
read_db $::env(LAYOUT_DB)
source [file join [file dirname [info script]] eco_procs.tcl]
set block [ord::get_db_block]
set ::eco_removed_fillers {}
filler_rows
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] room_trial_flop]
place_in_fill $flop 599280 436590
check_placement
utl::info FLW 107 "room_trial_flop at [$flop getLocation] in place of [lmap item $::eco_removed_fillers { lindex $item 1 }]"
