set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater sg13g2_buf_16
set repeater_step 800

# double width and spacing for the trunk and the upper tree levels
create_ndr -name clock_trunk -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}

# tap at the centroid of the clk_core sinks, through the clock gates
set root [$block findInst u_occ_core.u_clk_mux]
set tap_net [[$root findITerm X] getNet]
set sum_x 0
set sum_y 0
set count 0
set nets [list $tap_net]
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match *lgcp* [[$inst getMaster] getName]] } {
      lappend nets [[$inst findITerm GCLK] getNet]
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    incr count
  }
}
set tap_x [expr { $sum_x / $count }]
set tap_y [expr { $sum_y / $count }]

# One repeater stands at the OCC and the others follow every repeater_step or
# less. The trunk leaves the OCC northwards and turns east at the tap's height,
# which keeps its repeaters off the residual SRAMs below the tap.
set box [$root getBBox]
set start_x [expr { [$box xMin] / double($dbu) }]
set start_y [expr { [$box yMin] / double($dbu) }]
set rise [expr { $tap_y - $start_y }]
set run [expr { $tap_x - $start_x }]
set length [expr { abs($rise) + abs($run) }]
set repeaters [expr { max(1, int(ceil($length / $repeater_step))) }]

set trunk_cells {}
set trunk_nets {}
for { set index 0 } { $index <= $repeaters } { incr index } {
  set distance [expr { $length * $index / $repeaters }]
  if { $distance <= abs($rise) } {
    set x $start_x
    set y [expr { $start_y + ($rise < 0 ? -$distance : $distance) }]
  } else {
    set x [expr { $start_x + ($run < 0 ? -1 : 1) * ($distance - abs($rise)) }]
    set y $tap_y
  }
  set buffer [insert_buffer -net [$tap_net getName] -buffer_cell $repeater -location [list $x $y] \
    -buffer_name clk_core_trunk -net_name clk_core_trunk]
  set inst [$block findInst [get_full_name $buffer]]
  lappend trunk_cells [$inst getName]
  lappend trunk_nets [[$inst findITerm A] getNet]
  utl::info FLW 30 [format "clock trunk repeater %s at (%.1f, %.1f)" [$inst getName] $x $y]
}

# the tree builder and the repairs keep the trunk as placed
set_dont_touch [get_cells $trunk_cells]
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 31 [format "clk_core tap at (%.1f, %.1f), %d sinks, %d repeaters" $tap_x $tap_y $count $repeaters]
