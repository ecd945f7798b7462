source $::env(SCRIPTS_DIR)/load.tcl
load_design eco3_start.odb eco3_start.sdc
source [file join $::env(CAYENNE_FLOW) eco_procs.tcl]
source [file join $::env(CAYENNE_FLOW) eco3_procs.tcl]
set block [ord::get_db_block]

# released cells and their places, fill included
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set ::eco_touched [dict create]
set ::eco3_new [dict create]
set ::eco3_ties [dict create]
set ::eco3_used [dict create]
set ::eco3_registers [dict create]

source [file join $::env(CAYENNE_FLOW) eco3_connections.tcl]
utl::info FLW 127 "[dict size $::eco3_used] spares used, [dict size $::eco3_new] new nets, [dict size $::eco_touched] nets touched"

# the touched nets lose their wires and are routed again in Metal1 to Metal4
foreach name [dict keys $::eco_touched] {
  set net [find_net $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# no cell added, removed, moved or resized
check_moved $released
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $released $name] || [lindex [dict get $released $name] 2] ne [[$inst getMaster] getName] } {
    utl::error FLW 128 "$name is added or resized"
  }
  incr count
}
if { $count != [dict size $released] } {
  utl::error FLW 129 "[expr { [dict size $released] - $count }] cells removed"
}

orfs_write_db $::env(RESULTS_DIR)/eco3_patched.odb
write_def $::env(RESULTS_DIR)/eco3_patched.def
write_verilog $::env(RESULTS_DIR)/eco3_patched.v
set out [open $::env(RESULTS_DIR)/eco3_touched.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
  if { [find_net $name] ne "NULL" } {
    puts $out $name
  }
}
close $out
set out [open $::env(RESULTS_DIR)/eco3_registers.txt w]
dict for { name source } $::eco3_registers {
  puts $out "$name $source"
}
close $out
set out [open $::env(RESULTS_DIR)/eco3_state.tcl w]
puts $out [list set released $released]
puts $out [list set ::eco_touched $::eco_touched]
puts $out [list set ::eco3_used $::eco3_used]
puts $out [list set ::eco3_ties $::eco3_ties]
close $out
