source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source [file join $::env(CAYENNE_FLOW) fastroute.tcl]
source [file join $::env(CAYENNE_FLOW) route_layers.tcl]
source [file join $::env(CAYENNE_FLOW) eco_procs.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# released cells and their places
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set ::eco_touched [dict create]
set ::eco_removed_fillers {}
set ::eco_leaf_use [dict create]

global_route -start_incremental

# patch cells and their connections
source $::env(ECO_PATCH)
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  if { $inst eq "NULL" } {
    utl::error FLW 70 "cannot create $name ($master)"
  }
  lappend new_cells $inst
}
foreach item $eco_connections {
  lassign $item name pin ref
  set net [ref_net $ref]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

# changed registers take their new cones
set old_nets {}
foreach item $eco_reconnections {
  lassign $item name pin ref
  set iterm [[find_inst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  touch [$iterm getNet]
  $iterm disconnect
  set net [ref_net $ref]
  $iterm connect $net
  touch $net
}

# gates that nothing reads any more
set swept [sweep $old_nets]
utl::info FLW 71 "patch: [llength $new_cells] cells added, [llength $swept] cells removed"

# places beside the logic, clocks from leaves of the flops' own clock, and a chain of their domain
place_patch $new_cells
set new_flops {}
foreach item $eco_clock_peers {
  lassign $item name peers
  set flop [find_inst $name]
  set leaf [clock_leaf $flop $peers]
  [$flop findITerm CLK] connect $leaf
  touch $leaf
  lappend new_flops [list $flop $peers]
}
stitch $new_flops

# limits on the patch's nets, which synthesis buffered and the copy did not,
# with the released cells and their nets untouched
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { ![dict exists $::eco_touched [$net getName]] } {
    $net setDoNotTouch 1
  }
}
# The resizer legalizes its buffers by moving neighbours. Every cell goes back
# to its place, and the buffers go into the fillers instead.
set places {}
foreach inst [$block getInsts] {
  lappend places [list $inst [$inst getLocation] [$inst getOrient]]
}
estimate_parasitics -placement
repair_design
foreach item $places {
  lassign $item inst location orient
  $inst setOrient $orient
  $inst setLocation {*}$location
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set placed [dict create]
foreach inst $new_cells {
  dict set placed [$inst getName] 1
}
set placed [place_repairs $released $placed]
foreach inst [$block getInsts] {
  if { ![dict exists $released [$inst getName]] } {
    touch_cell $inst
  }
}

# released cells locked around legalization
set firm {}
foreach inst [$block getInsts] {
  if { [dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus FIRM
    lappend firm $inst
  }
}
detailed_placement
foreach inst $firm {
  $inst setPlacementStatus PLACED
}
check_moved $released

# the patch's nets through the router, the released wires kept
foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if { [check_antennas] } {
  repair_antennas
  set placed [place_repairs $released $placed]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/eco_routed.odb
write_verilog $::env(RESULTS_DIR)/eco_routed.v
set out [open $::env(RESULTS_DIR)/eco_state.tcl w]
puts $out [list set released $released]
puts $out [list set ::eco_touched $::eco_touched]
puts $out [list set ::eco_removed_fillers $::eco_removed_fillers]
puts $out [list set swept $swept]
close $out
