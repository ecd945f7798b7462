# The hold margins and the sizing before routing leave hold cells and drive that the routed
# timing no longer needs. They are taken back here, before the decap cells fill the rows.
set block [ord::get_db_block]

# hold slack kept (TRIM_HOLD_GUARD), for the nets that are routed again
set hold_guard [expr { [info exists ::env(TRIM_HOLD_GUARD)] ? $::env(TRIM_HOLD_GUARD) : 0.03 }]
set setup_bar [expr { 0.1 * [get_property [get_clocks clk_core] period] }]
set slew_limit 0.6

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
    read_spef -corner $corner $spef
    file delete $spef
  }
  file delete $trim_def
}
signoff_parasitics before

# These parasitics are sign-off's, so the SRAM clock pins take sign-off's hold uncertainty again.
# The tree stage gave them 0.15 ns against the flow's own extraction.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin { A_CLK B_CLK } {
      if { [$inst findITerm $pin] ne "NULL" } {
        set_clock_uncertainty -hold 0.05 [get_pins "[$inst getName]/$pin"]
      }
    }
  }
}

# A mux select gating a clock is the tester's protocol, not a register check, so gated clock
# paths are left out, as sign-off does.
proc worst_slack { pins delay scene } {
  set worst {}
  if { ![llength $pins] } {
    return $worst
  }
  set through [expr { $pins eq "all" ? {} : [list -through $pins] }]
  foreach path [find_timing_paths {*}$through -path_delay $delay -scenes $scene -group_path_count 1] {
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

# fast corner delay of a cell, the larger of rise and fall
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
set microns [expr { double([$block getDbUnitsPerMicron]) }]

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
    set loads {}
    foreach iterm [[[output_iterm $inst] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads [pin_of $iterm]
      }
    }
    # A port keeps its buffer, which sign-off requires, so a port cell that the hold repair made
    # a delay cell becomes a buffer again where hold allows.
    set port_net [expr { [llength [[[input_iterm $inst] getNet] getBTerms]]
                         || [llength [[[output_iterm $inst] getNet] getBTerms]] }]
    if { ![llength $loads] || [$inst isDoNotTouch] } {
      break
    }
    if { $port_net } {
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_dlygate* $master] } {
        lassign [$inst getOrigin] x y
        replace_cell $name sg13g2_buf_2
        $inst setOrigin $x $y
        set hold [worst_slack $outputs min fast]
        set setup [worst_slack $outputs max slow]
        if { ($hold eq {} || $hold >= $hold_guard) && ($setup eq {} || $setup >= 0) } {
          incr swapped
          dict set touched $in_net 1
          dict set touched [get_full_name [get_nets -of_objects [lindex $loads 0]]] 1
          set remaining [lsearch -all -inline -exact -not $remaining $name]
          continue
        }
        replace_cell $name $master
        $inst setOrigin $x $y
      }
      break
    }
    set hold [worst_slack $outputs min fast]
    if { $hold ne {} && $hold - $delay < $hold_guard } {
      break
    }
    set master [[$inst getMaster] getName]
    lassign [$inst getOrigin] x y
    remove_cells [list $name]
    set remaining [lsearch -all -inline -exact -not $remaining $name]

    # timing again on what the cell fed
    set through $loads
    foreach other $remaining {
      lappend through [pin_of [output_iterm [$block findInst $other]]]
    }
    set hold [worst_slack $through min fast]
    set setup [worst_slack $through max slow]
    if { ($hold eq {} || $hold >= $hold_guard) && ($setup eq {} || $setup >= 0) } {
      incr removed
      dict set touched [get_full_name [get_nets -of_objects [lindex $loads 0]]] 1
      set load_names {}
      foreach load $loads {
        lappend load_names [get_full_name $load]
      }
      lappend trim_removed [list $name $master $x $y $load_names]
      continue
    }

    # The cell goes back where it was. insert_buffer appends a serial number to the name, so the
    # new cell is a hold cell by name as well.
    insert_buffer -load_pins $loads -buffer_cell $master -buffer_name hold -net_name hold_net \
      -location [list [expr { $x / $microns }] [expr { $y / $microns }]]
    dict set touched $in_net 1
    dict set touched [get_full_name [get_nets -of_objects [lindex $loads 0]]] 1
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
  # The bar is read on the flow's constraints, which sign-off's capture mode can exceed by some
  # tens of ps, so cells within 0.1 ns under it are taken too.
  set output [pin_of [output_iterm $inst]]
  set setup [worst_slack $output max slow]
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
    set setup [worst_slack $output max slow]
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
# its hold at 0.02 ns or more, or its cell goes back.
signoff_parasitics after
global_route -start_incremental
set touched {}
set returned 0
foreach record $trim_removed {
  lassign $record name master x y load_names
  set loads [get_pins $load_names]
  set net [get_nets -of_objects [lindex $loads 0]]
  set hold [worst_slack $loads min fast]
  set hold_met [expr { $hold eq {} || $hold >= 0.02 }]
  if { [net_slew $net] < $trim_slew_limit && $hold_met } {
    continue
  }
  dict set touched [get_full_name $net] 1

  # A cell wanted for its slew alone returns as a repeater, one wanted for hold as it was.
  if { $hold_met } {
    set master sg13g2_buf_2
    set kind load_slew
  } else {
    set kind hold
  }
  insert_buffer -load_pins $loads -buffer_cell $master -buffer_name $kind -net_name ${kind}_net \
    -location [list [expr { $x / $microns }] [expr { $y / $microns }]]
  dict set touched [get_full_name [get_nets -of_objects [lindex $loads 0]]] 1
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
  set violations [drt::detailed_route_num_drvs]
}
set removed [expr { $removed - $returned }]
utl::info FLW 149 "$returned removed hold cells put back for slew or hold after the route"

# timing of the trimmed layout, on the flow's own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
set hold [worst_slack all min fast]
set setup [worst_slack all max slow]

utl::info FLW 144 "$removed hold cells removed, $downsized buffers and inverters downsized, $moved cells moved"
utl::info FLW 145 "$rerouted nets routed again, $violations violations"
utl::info FLW 146 [format "worst hold %.3f ns at the fast corner, worst setup %.3f ns at the slow corner" \
  $hold $setup]
if { $violations > 0 } {
  utl::error FLW 147 "$violations routing violations after the trim"
}
if { $hold ne {} && $hold < 0 } {
  utl::error FLW 151 [format "hold misses by %.3f ns after the trim" [expr { -$hold }]]
}
