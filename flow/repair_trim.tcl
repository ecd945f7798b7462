# The hold margins and the sizing before routing leave hold cells and drive that the routed
# timing no longer needs. They are taken back here, before the decap cells fill the rows.
set block [ord::get_db_block]

# Hold slack kept (TRIM_HOLD_GUARD): the repair audit counts a hold cell as excess where by estimate,
# slack less the cell's delay, its chain keeps 0.02 ns without it. The routes after the trim move
# hold by some ps, and with a guard of 0.02 ns one cell that the trim measured at 0.018 ns without
# it read 0.022 ns by that estimate on the routed layout, so the trim goes down to 0.015 ns.
set hold_guard [expr { [info exists ::env(TRIM_HOLD_GUARD)] ? $::env(TRIM_HOLD_GUARD) : 0.015 }]
set setup_bar [expr { 0.1 * [get_property [get_clocks clk_core] period] }]
set slew_limit 0.6

# Sign-off's modes (TRIM_MODES), read from their own files (TRIM_SDC_DIR). The layout's constraints
# time every mode at once, with scan_en and test_mode free, clk_scan beside the functional clocks
# and port budgets against the flow's own clock arrivals. Judged on them, the trim of release 3.0
# kept 30 hold cells that sign-off's modes would let go: shift paths that the layout read 0.7 ns
# worse, since its scan inputs counted from the clock source, and cells before output ports.
foreach name { TRIM_MODES TRIM_SDC_DIR } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 152 "$name is not set: the trim times sign-off's modes"
  }
}
set ::trim_modes $::env(TRIM_MODES)
set ::hold_scenes {}
set ::setup_scenes {}
foreach mode $::trim_modes {
  if { ![file readable [file join $::env(TRIM_SDC_DIR) $mode.sdc]] } {
    utl::error FLW 153 "no constraints of mode $mode in $::env(TRIM_SDC_DIR)"
  }
  lappend ::hold_scenes ${mode}_fast ${mode}_slow
  lappend ::setup_scenes ${mode}_slow
}

# The first mode named takes the flow's own one and drops its constraints. It keeps the flow's
# corners, which nothing here times; each sign-off mode gets a scene for each corner.
set_mode layout
foreach mode $::trim_modes {
  set_mode $mode
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
}

# global routing follows every change from here
global_route -start_incremental

# Parasitics as sign-off extracts them, a session for each corner, with the kit's rules scaled by
# 1.12 at the slow corner and 0.88 at the fast one. The repair's own extraction read the clock trunks
# faster than sign-off and put one clk_cfg to clk_core hold path 0.085 ns above sign-off's figure.
proc signoff_parasitics { step } {
  set trim_def [file join $::env(RESULTS_DIR) 5_2_trim.def]
  write_def $trim_def
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  foreach { corner scale } { slow 1.12 fast 0.88 } {
    set spef [file join $::env(RESULTS_DIR) 5_2_trim_$corner.spef]
    exec env LEF_FILES=$lefs LAYOUT_DEF=$trim_def RC_SCALE=$scale VIEW_SPEF=$spef RC_RULES=$::env(RCX_RULES) \
      $::env(TRIM_EXTRACT_EXE) -threads 4 -exit [file join $::env(CAYENNE_FLOW) view_spef.tcl] \
      > [file join $::env(LOG_DIR) 5_2_trim_${step}_$corner.log] 2>@1
    foreach mode $::trim_modes {
      read_spef -corner ${mode}_$corner $spef
    }
    file delete $spef
  }
  file delete $trim_def
}
signoff_parasitics before

# Each mode's constraints, read as sign-off reads them, after the parasitics, since the port
# budgets count from the clock arrivals. Where a mode has clk_cfg, the window in which the chip may
# deliver it against clk_core (cfg_arrival_window of the speed grade) holds as in the repairs before.
# The route stage reads the layout's constraints as written after the tree, so the flag that makes
# the budgets follow the tree is set here again.
set ::clock_tree_built 1
foreach mode $::trim_modes {
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode [file join $::env(TRIM_SDC_DIR) $mode.sdc]
  set_mode $mode
  set_propagated_clock [all_clocks]
  if { [info exists ::cfg_arrival_window] && [llength [get_clocks -quiet clk_cfg]] } {
    lassign $::cfg_arrival_window early late
    set_clock_latency -source -early [expr { -$early }] [get_clocks clk_cfg]
    set_clock_latency -source -late $late [get_clocks clk_cfg]
    utl::info FLW 154 "mode $mode: clk_cfg from $early ns before to $late ns after clk_core"
  }
}
unset ::SIGNOFF_MODE ::env(SIGNOFF_MODE)

# A mux select gating a clock is the tester's protocol, not a register check, so gated clock
# paths are left out, as sign-off does.
proc worst_slack { pins delay scenes } {
  set worst {}
  if { ![llength $pins] } {
    return $worst
  }
  set through [expr { $pins eq "all" ? {} : [list -through $pins] }]
  foreach path [find_timing_paths {*}$through -path_delay $delay -scenes $scenes -group_path_count 1] {
    if { [$path is_gated_clock] } {
      continue
    }
    set slack [get_property $path slack]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc pin_of { iterm } {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# least delay of a cell over the scenes, the fast corner's, the larger of rise and fall
proc cell_delay { inst } {
  set delay 0.0
  foreach edge [get_timing_edges -from [pin_of [input_iterm $inst]] -to [pin_of [output_iterm $inst]]] {
    foreach transition {rise fall} {
      set delay [expr { max($delay, [get_property $edge delay_min_$transition]) }]
    }
  }
  return $delay
}

# remove_buffers with no match removes every buffer of the design, the clock tree too
proc remove_cells { names } {
  if { ![llength $names] } {
    utl::error FLW 141 "no cell given for removal"
  }
  foreach name $names {
    if { [[ord::get_db_block] findInst $name] eq "NULL" } {
      utl::error FLW 148 "no cell $name for removal"
    }
  }
  remove_buffers [get_cells $names]
  foreach name $names {
    if { [[ord::get_db_block] findInst $name] ne "NULL" } {
      utl::error FLW 155 "$name was not removed"
    }
  }
}

# hold cells and delay cells of other repairs, as the repair audit takes them
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [regexp {^hold[0-9]+$} $name]
       || ([string match sg13g2_dlygate* $master] && ![regexp {^clk[A-Za-z_]*[0-9]+$} $name]) } {
    dict set held $name 1
  }
}

# chains, joined output to input
set ::trim_parent {}
foreach name [dict keys $held] {
  dict set ::trim_parent $name $name
}
proc chain_root { name } {
  while { [dict get $::trim_parent $name] ne $name } {
    set name [dict get $::trim_parent $name]
  }
  return $name
}
foreach name [dict keys $held] {
  set net [[output_iterm [$block findInst $name]] getNet]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if { [$iterm isInputSignal] && [dict exists $held $load] } {
      dict set ::trim_parent [chain_root $load] [chain_root $name]
    }
  }
}
set chains {}
foreach name [dict keys $held] {
  dict lappend chains [chain_root $name] $name
}

# worst slew on a net, driver and loads
proc net_slew { net } {
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [expr { max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  }
  return $slew
}

# A hold cell can be the only repeater on a long wire, and sign-off holds the SRAM inputs to
# 0.595 ns of slew at the slow corner. A merged net has no parasitics until it is routed again, so
# its slew is checked after the route, where it must stay under 0.5 ns.
set trim_slew_limit 0.5

# The port's own buffer: a cell on a port's net whose removal would leave the port without a
# buffer of its own. Sign-off wants every port buffered, so such a cell is kept. A hold cell
# between a port buffer and its port is not one: without it the buffer drives the port alone.
proc is_buffer { inst } {
  regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
}
proc port_buffer { inst } {
  set in_net [[input_iterm $inst] getNet]
  set out_net [[output_iterm $inst] getNet]
  if { [llength [$out_net getBTerms]] } {
    # the driver of the input net would drive the port
    set others {}
    foreach iterm [$in_net getITerms] {
      if { [$iterm getInst] ne $inst } {
        lappend others $iterm
      }
    }
    return [expr { [llength $others] != 1 || ![[lindex $others 0] isOutputSignal]
                   || ![is_buffer [[lindex $others 0] getInst]] || [llength [$in_net getBTerms]] }]
  }
  if { [llength [$in_net getBTerms]] } {
    # the port would drive the loads of the output net
    set loads {}
    foreach iterm [$out_net getITerms] {
      if { [$iterm getInst] ne $inst } {
        lappend loads $iterm
      }
    }
    return [expr { [llength [$in_net getITerms]] != 1 || [llength $loads] != 1
                   || ![is_buffer [[lindex $loads 0] getInst]] || [llength [$out_net getBTerms]] }]
  }
  return 0
}

# what a cell feeds: input pins of its output net, and an output port by name
proc cell_loads { inst } {
  set loads {}
  set net [[output_iterm $inst] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [get_full_name [pin_of $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}
proc load_objects { names } {
  set objects {}
  foreach name $names {
    if { [string first / $name] >= 0 } {
      lappend objects [get_pins $name]
    } else {
      lappend objects [get_ports $name]
    }
  }
  return $objects
}
# the net of the loads, by name
proc loads_net { names } {
  set name [lindex $names 0]
  if { [string first / $name] >= 0 } {
    return [get_full_name [get_nets -of_objects [get_pins $name]]]
  }
  return [[[ord::get_db_block] findBTerm $name] getNet] getName]
}
# A removed cell back before its loads. Before an output port it goes after the driver of the
# port's net. insert_buffer appends a serial number to the name, so the new cell is a hold cell by
# name as well.
proc restore_cell { names master kind x y } {
  set microns [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  set location [list [expr { $x / $microns }] [expr { $y / $microns }]]
  if { [string first / [lindex $names 0]] < 0 } {
    insert_buffer -net [get_nets [loads_net $names]] -buffer_cell $master -buffer_name $kind \
      -net_name ${kind}_net -location $location
  } else {
    insert_buffer -load_pins [get_pins $names] -buffer_cell $master -buffer_name $kind \
      -net_name ${kind}_net -location $location
  }
}

# excess hold cells, smallest first, each chain down to the guard
suppress_message GRT 1347
set touched {}
set removed 0
set restored 0
set trim_removed {}
set swapped 0
dict for { head members } $chains {
  set delays {}
  foreach name $members {
    lappend delays [list $name [cell_delay [$block findInst $name]]]
  }
  set remaining $members
  foreach entry [lsort -real -index 1 $delays] {
    lassign $entry name delay
    set outputs {}
    foreach other $remaining {
      lappend outputs [pin_of [output_iterm [$block findInst $other]]]
    }
    set inst [$block findInst $name]
    set in_net [get_full_name [get_nets -of_objects [pin_of [input_iterm $inst]]]]
    set load_names [cell_loads $inst]
    if { ![llength $load_names] || [$inst isDoNotTouch] } {
      break
    }
    # A port keeps its buffer, which sign-off requires, so a port buffer that the hold repair
    # made a delay cell becomes a buffer again where hold allows.
    if { [port_buffer $inst] } {
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_dlygate* $master] } {
        lassign [$inst getOrigin] x y
        replace_cell $name sg13g2_buf_2
        $inst setOrigin $x $y
        set hold [worst_slack $outputs min $::hold_scenes]
        set setup [worst_slack $outputs max $::setup_scenes]
        if { ($hold eq {} || $hold >= $hold_guard) && ($setup eq {} || $setup >= 0) } {
          incr swapped
          dict set touched $in_net 1
          dict set touched [loads_net $load_names] 1
          set remaining [lsearch -all -inline -exact -not $remaining $name]
          continue
        }
        replace_cell $name $master
        $inst setOrigin $x $y
      }
      break
    }
    set hold [worst_slack $outputs min $::hold_scenes]
    if { $hold ne {} && $hold - $delay < $hold_guard } {
      break
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getOrigin] x y
    set input_name [get_full_name [pin_of [input_iterm $inst]]]
    remove_cells [list $name]
    set remaining [lsearch -all -inline -exact -not $remaining $name]

    # timing again on what the cell fed
    set through [load_objects $load_names]
    foreach other $remaining {
      lappend through [pin_of [output_iterm [$block findInst $other]]]
    }
    set hold [worst_slack $through min $::hold_scenes]
    set setup [worst_slack $through max $::setup_scenes]
    if { ($hold eq {} || $hold >= $hold_guard) && ($setup eq {} || $setup >= 0) } {
      incr removed
      dict set touched [loads_net $load_names] 1
      # A removed cell that fed this one now feeds its loads.
      set records {}
      foreach record $trim_removed {
        set fed [lindex $record 4]
        set at [lsearch -exact $fed $input_name]
        if { $at >= 0 } {
          set record [lreplace $record 4 4 [concat [lreplace $fed $at $at] $load_names]]
        }
        lappend records $record
      }
      set trim_removed $records
      lappend trim_removed [list $name $master $x $y $load_names]
      continue
    }

    # The cell goes back where it was.
    restore_cell $load_names $master hold $x $y
    dict set touched $in_net 1
    dict set touched [loads_net $load_names] 1
    incr restored
    break
  }
}
unsuppress_message GRT 1347
utl::info FLW 140 "$removed hold cells removed, $restored put back, $swapped port delay cells made buffers"

# oversized repair buffers and inverters, down to the smallest drive that keeps the setup bar
set repair_prefixes {rebuffer split wire max_length load_slew fanout max_cap remap clone gate_clone input output}
set cap_violations [sta::max_capacitance_violation_count]
set downsized 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^([A-Za-z][A-Za-z_]*)[0-9]+$} $name -> prefix] || $prefix ni $repair_prefixes
       || [dict exists $held $name] || [$inst isDoNotTouch] } {
    continue
  }
  if { ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$inst getMaster] getName] master family drive]
       || $drive < 8 } {
    continue
  }
  # The routes after the trim move setup slack by some tens of ps, so cells within 0.1 ns under
  # the bar are taken too.
  set output [pin_of [output_iterm $inst]]
  set setup [worst_slack $output max $::setup_scenes]
  if { $setup ne {} && $setup <= $setup_bar - 0.1 } {
    continue
  }

  set original [[$inst getMaster] getName]
  lassign [$inst getOrigin] x y
  set net [get_nets -of_objects $output]
  set fitted 0
  foreach size {1 2 4} {
    replace_cell $name sg13g2_${family}_$size
    $inst setOrigin $x $y
    set setup [worst_slack $output max $::setup_scenes]
    if { ($setup eq {} || $setup > $setup_bar - 0.1) && [net_slew $net] < $slew_limit
         && [sta::max_capacitance_violation_count] <= $cap_violations } {
      set fitted 1
      break
    }
  }
  if { !$fitted } {
    replace_cell $name $original
    $inst setOrigin $x $y
    incr kept
    continue
  }
  incr downsized
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
utl::info FLW 142 "$downsized repair buffers and inverters downsized, $kept kept at their drive"

# legal rows, then wires again for every net whose pins changed or moved
set origins {}
foreach inst [$block getInsts] {
  dict set origins [$inst getName] [$inst getOrigin]
}
detailed_placement
check_placement
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $origins $name] && [dict get $origins $name] eq [$inst getOrigin] } {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental
if { ![info exists ::all_args] } {
  utl::error FLW 143 "no arguments of the detailed route step"
}
detailed_route {*}$::all_args
set violations [drt::detailed_route_num_drvs]

# Each merged net, now routed and extracted as sign-off does, must keep its slew under the bar and
# its hold at the guard or more, or its cell goes back: as a repeater where slew alone wants it
# (these names are kept in ::slew_returned), else as it was. Returns the number put back and sets
# ::violations after the route that follows.
set ::slew_returned {}
set ::removed_hold {}
set ::hold_guard $hold_guard
set ::trim_slew_limit $trim_slew_limit
proc check_removed { records step } {
  set block [ord::get_db_block]
  signoff_parasitics $step
  global_route -start_incremental
  set touched {}
  set returned 0
  foreach record $records {
    lassign $record name master x y load_names
    set loads [load_objects $load_names]
    set net_name [loads_net $load_names]
    set hold [worst_slack $loads min $::hold_scenes]
    dict set ::removed_hold $name $hold
    set hold_met [expr { $hold eq {} || $hold >= $::hold_guard }]
    if { [net_slew [get_nets $net_name]] < $::trim_slew_limit && $hold_met } {
      continue
    }
    dict set touched $net_name 1
    if { $hold_met } {
      set master sg13g2_buf_2
      set kind load_slew
      lappend ::slew_returned $name
    } else {
      set kind hold
    }
    restore_cell $load_names $master $kind $x $y
    dict set touched [loads_net $load_names] 1
    incr returned
  }
  if { $returned } {
    detailed_placement
    check_placement
    foreach name [dict keys $touched] {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  if { $returned } {
    detailed_route {*}$::all_args
    set ::violations [drt::detailed_route_num_drvs]
  }
  return $returned
}
set ::violations $violations
set returned [check_removed $trim_removed after]
utl::info FLW 149 "$returned removed hold cells put back for slew or hold after the route"

# A cell that came back as a repeater is faster than the delay cell that the chain was judged
# with, so the hold cells left in its chain are tried again on the routed layout, the smallest
# first, as above, and checked after a route of their own. Cells that this check puts back stay.
set again {}
foreach name $::slew_returned {
  foreach member [dict get $chains [chain_root $name]] {
    set inst [$block findInst $member]
    if { $inst ne "NULL" && ![$inst isDoNotTouch] && ![port_buffer $inst] } {
      lappend again [list $member [cell_delay $inst]]
    }
  }
}
set second {}
if { [llength $again] } {
  signoff_parasitics again
  global_route -start_incremental
  set touched {}
  foreach entry [lsort -real -index 1 -unique $again] {
    lassign $entry name delay
    set inst [$block findInst $name]
    set load_names [cell_loads $inst]
    set output [pin_of [output_iterm $inst]]
    set hold [worst_slack $output min $::hold_scenes]
    if { ![llength $load_names] || ($hold ne {} && $hold - $delay < $hold_guard) } {
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getOrigin] x y
    set in_net [get_full_name [get_nets -of_objects [pin_of [input_iterm $inst]]]]
    remove_cells [list $name]
    set hold [worst_slack [load_objects $load_names] min $::hold_scenes]
    set setup [worst_slack [load_objects $load_names] max $::setup_scenes]
    dict set touched [loads_net $load_names] 1
    if { ($hold eq {} || $hold >= $hold_guard) && ($setup eq {} || $setup >= 0) } {
      lappend second [list $name $master $x $y $load_names]
      continue
    }
    restore_cell $load_names $master hold $x $y
    dict set touched $in_net 1
    dict set touched [loads_net $load_names] 1
  }
  detailed_placement
  check_placement
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  set ::violations [drt::detailed_route_num_drvs]
  set back [check_removed $second second]
  set removed [expr { $removed + [llength $second] }]
  set returned [expr { $returned + $back }]
  utl::info FLW 156 "[llength $second] hold cells of [llength $again] in chains with a repeater put back removed, $back of them put back"
}
set violations $::violations
set removed [expr { $removed - $returned }]

# The repair audit's estimate on the same parasitics: hold cells whose chain would keep 0.02 ns
# of hold without them, by slack less the cell's delay
proc audit_estimate {} {
  set found {}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![regexp {^hold[0-9]+$} $name] && !([string match sg13g2_dlygate* [[$inst getMaster] getName]]
                                              && ![regexp {^clk[A-Za-z_]*[0-9]+$} $name]) } {
      continue
    }
    incr count
    set delay [cell_delay $inst]
    set slack [worst_slack [pin_of [output_iterm $inst]] min $::hold_scenes]
    if { $slack ne {} && $slack - $delay >= 0.02 } {
      lappend found [list $name $delay [expr { $slack - $delay }]]
    }
  }
  return [list $count $found]
}

# timing of the trimmed layout in sign-off's modes, extracted again where cells went back
if { $returned || [llength $second] } {
  signoff_parasitics final
}
lassign [audit_estimate] hold_cells excess

# Where TRIM_RETRY is set, the cells that the estimate still counts as excess on the trimmed
# layout are taken out once more, each checked after a route and an extraction of its own, and put
# back where hold falls under the guard. The routes of the trim move the timing of cells that it
# judged before them, so the estimate at the end can differ from the one at the start.
if { [info exists ::env(TRIM_RETRY)] && $::env(TRIM_RETRY) && [llength $excess] } {
  global_route -start_incremental
  set touched {}
  set retried {}
  foreach entry [lsort -real -index 1 $excess] {
    lassign $entry name delay left
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [$inst isDoNotTouch] || [port_buffer $inst] } {
      continue
    }
    set load_names [cell_loads $inst]
    if { ![llength $load_names] } {
      continue
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getOrigin] x y
    set in_net [get_full_name [get_nets -of_objects [pin_of [input_iterm $inst]]]]
    remove_cells [list $name]
    set hold [worst_slack [load_objects $load_names] min $::hold_scenes]
    set setup [worst_slack [load_objects $load_names] max $::setup_scenes]
    dict set touched [loads_net $load_names] 1
    if { ($hold eq {} || $hold >= $hold_guard) && ($setup eq {} || $setup >= 0) } {
      lappend retried [list $name $master $x $y $load_names]
      utl::info FLW 158 [format "%s (%s) tried again, %.4f ns of hold left by estimate" $name $master $left]
      continue
    }
    utl::info FLW 160 [format "%s (%s) put back before the route, by estimate %.4f ns of hold without it, by the timer %s ns" \
      $name $master $left [expr { $hold eq {} ? "no path" : [format %.4f $hold] }]]
    restore_cell $load_names $master hold $x $y
    dict set touched $in_net 1
  }
  detailed_placement
  check_placement
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  set ::violations [drt::detailed_route_num_drvs]
  set back [check_removed $retried retry]
  foreach record $retried {
    set name [lindex $record 0]
    if { [dict exists $::removed_hold $name] && [dict get $::removed_hold $name] ne {} } {
      utl::info FLW 159 [format "%s: %.4f ns of hold without it after the route" $name \
        [dict get $::removed_hold $name]]
    }
  }
  set removed [expr { $removed + [llength $retried] - $back }]
  set violations $::violations
  signoff_parasitics retried
  lassign [audit_estimate] hold_cells excess
}

set hold [worst_slack all min $::hold_scenes]
set setup [worst_slack all max $::setup_scenes]
utl::info FLW 157 "[llength $excess] of $hold_cells hold cells would by estimate leave 0.02 ns of hold without them"
utl::info FLW 144 "$removed hold cells removed, $downsized buffers and inverters downsized, $moved cells moved"
utl::info FLW 145 "$rerouted nets routed again, $violations violations"
utl::info FLW 146 [format "worst hold %.3f ns, worst setup %.3f ns, in sign-off's modes at both corners" \
  $hold $setup]
if { $violations > 0 } {
  utl::error FLW 147 "$violations routing violations after the trim"
}
if { $hold ne {} && $hold < 0 } {
  report_checks -path_delay min -scenes $::hold_scenes -group_path_count 3 -digits 3
  utl::error FLW 151 [format "hold misses by %.3f ns after the trim" [expr { -$hold }]]
}
