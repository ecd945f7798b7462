source [file join $::env(CAYENNE_FLOW) clock_report.tcl]
source [file join $::env(CAYENNE_FLOW) timing_report.tcl]
set block [ord::get_db_block]

# upper tree levels on the trunk rule
set ruled 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" } {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isInputSignal] && ([$master isBlock] || [regexp {^sg13g2_(s?df|dl)} [$master getName]]) } {
      set leaf 1
      break
    }
  }
  if { !$leaf && [llength [$net getITerms]] > 1 } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr ruled
  }
}
utl::info FLW 32 "$ruled upper clock nets on the trunk rule"

# clk_cfg at the level of clk_core
# clk_cfg and clk_core are timed together, so the cfg tree is delayed by
# buffers ahead of the functional input of its mux. The scan input of the
# mux keeps its own timing, which the tree builder balanced for shift.
proc mean_rise { pins clock scene } {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrivals [rise_arrivals $pin]
    if { [dict exists $arrivals $clock $scene] } {
      set total [expr { $total + [dict get $arrivals $clock $scene] }]
      incr count
    }
  }
  return [expr { $total / $count }]
}

set_clock_mode func
estimate_parasitics -placement
set sinks [clock_sinks]
set gap [expr { [mean_rise $sinks clk_core slow] - [mean_rise $sinks clk_cfg slow] }]
set mux_input [get_pins u_cfg_clk_mux.u_mux/A0]
set start [dict get [rise_arrivals $mux_input] clk_cfg slow]
set added 0.0
set step 0.0
set delays 0
while { $added + $step / 2 < $gap } {
  set mux_box [[$block findInst u_cfg_clk_mux.u_mux] getBBox]
  insert_buffer -load_pins $mux_input -buffer_cell sg13g2_buf_4 \
    -location [list [expr { [$mux_box xMin] / 1000.0 }] [expr { [$mux_box yMin] / 1000.0 }]] \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delay
  estimate_parasitics -placement
  set now [expr { [dict get [rise_arrivals $mux_input] clk_cfg slow] - $start }]
  set step [expr { $now - $added }]
  set added $now
  incr delays
}
foreach inst [$block getInsts] {
  if { [string match clk_cfg_delay* [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
unset_clock_mode func
utl::info FLW 33 [format "clk_cfg delayed by %.3f ns in %d buffers for a gap of %.3f ns" $added $delays $gap]
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(CAYENNE_SDC_FILE)
set_propagated_clock [all_clocks]

# The SRAM inputs are repaired to 0.1 ns more hold than the other ends,
# because the flow's nominal extraction reads them up to 60 ps better at the
# fast corner than sign-off does with minimum RC.
set sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin {A_CLK B_CLK} {
      if { [$inst findITerm $pin] ne "NULL" } {
        lappend sram_clocks [get_pins "[$inst getName]/$pin"]
      }
    }
  }
}
set_clock_uncertainty -hold 0.15 $sram_clocks
estimate_parasitics -placement
clock_tree_report $::env(REPORTS_DIR)/4_clock_tree.rpt
timing_summary $::env(REPORTS_DIR)/4_timing_before_repair.rpt

# setup and hold at both corners
repair_timing_helper
detailed_placement

# power recovery, for trials only: it gave spare setup slack to smaller cells
if { [info exists ::env(RECOVER_MARGIN)] } {
  estimate_parasitics -placement
  repair_timing -recover_power 100 -setup_margin $::env(RECOVER_MARGIN)
  detailed_placement
}
check_placement
estimate_parasitics -placement
timing_summary $::env(REPORTS_DIR)/4_timing.rpt
