source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_start.odb eco2_start.sdc
source [file join $::env(CAYENNE_FLOW) fastroute.tcl]
source [file join $::env(CAYENNE_FLOW) route_layers.tcl]
source [file join $::env(CAYENNE_FLOW) eco_procs.tcl]
source [file join $::env(CAYENNE_FLOW) eco2_procs.tcl]
source $::env(SPARE_PLAN)
set db [ord::get_db]
set block [ord::get_db_block]

# released cells and their places
set released [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_fill_* [[$inst getMaster] getName]] } {
    dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set ::eco_touched [dict create]

global_route -start_incremental

# where a cell may stand: no routed Metal1 of another net on its sites
metal1_blocked $::env(METAL1_SPACING)
free_fillers

# spare groups, each cell with its own tie cell beside it. The plan keeps a
# room for each group's flop at the group's point, so the flops go first.
set tie_master [$db findMaster sg13g2_tielo]
set wanted {}
foreach pass {flop other} {
  foreach point $spare_points {
    lassign $point group x_um y_um
    foreach item $spare_mix {
      lassign $item master count
      if { ($pass eq "flop") != [string match sg13g2_sdf* $master] } {
        continue
      }
      for { set index 0 } { $index < $count } { incr index } {
        lappend wanted [list $group $master $index [expr { round($x_um * 1000) }] [expr { round($y_um * 1000) }]]
      }
    }
  }
}
set spares {}
foreach item $wanted {
  lassign $item group master index x y
  set kind [string range $master 7 end]
  set spare [odb::dbInst_create $block [$db findMaster $master] ${group}_${kind}_$index]
  place_near $spare $x $y $::env(SPARE_WINDOW)
  set tie [odb::dbInst_create $block $tie_master ${group}_tie_${kind}_$index]
  place_near $tie {*}[centre $spare] $::env(SPARE_WINDOW)
  set net [odb::dbNet_create $block ${group}_${kind}_${index}_tie]
  [$tie findITerm L_LO] connect $net
  foreach iterm [$spare getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    }
  }
  touch $net
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  lappend spares $spare $tie
}
utl::info FLW 103 "[llength $spare_points] spare groups, [llength $spares] cells with their tie cells"

# decap cells in the free fillers that remain, widest first
set decap_8 [$db findMaster sg13g2_decap_8]
set decap_4 [$db findMaster sg13g2_decap_4]
set decaps 0
dict for { row_y fillers } $::eco_fillers {
  set count [llength $fillers]
  set first 0
  while { $first < $count } {
    set start [lindex $fillers $first 0]
    set orient [[lindex $fillers $first 2] getOrient]
    set end $start
    set last $first
    while { $last < $count && [lindex $fillers $last 0] == $end } {
      set end [expr { $end + [lindex $fillers $last 1] }]
      odb::dbInst_destroy [lindex $fillers $last 2]
      incr last
    }
    set x $start
    foreach master [list $decap_8 $decap_4] {
      while { $x + [$master getWidth] <= $end } {
        set decap [odb::dbInst_create $block $master ECO2_DECAP_$decaps]
        $decap setOrient $orient
        $decap setLocation $x $row_y
        $decap setPlacementStatus PLACED
        incr decaps
        set x [expr { $x + [$master getWidth] }]
      }
    }
    set first $last
  }
}
utl::info FLW 104 "$decaps decap cells"
global_connect

# released cells stay where they were
check_moved $released

# the tie nets through the router; it may take up and route again released
# nets beside them, which the sign-off counts
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco2_antennas.log
filler_placement -prefix ECO2_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
check_moved $released

orfs_write_db $::env(RESULTS_DIR)/eco2_routed.odb
write_verilog $::env(RESULTS_DIR)/eco2_routed.v
set out [open $::env(RESULTS_DIR)/eco2_state.tcl w]
puts $out [list set released $released]
puts $out [list set ::eco_touched $::eco_touched]
close $out
