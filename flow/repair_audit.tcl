# cells inserted by the layout flow, with their delays, slacks and loads in one mode and corner

foreach lib $::env(REPAIR_LIBS) {
  read_liberty $lib
}
read_db $::env(REPAIR_DB)
read_spef $::env(REPAIR_SPEF)

set ::SIGNOFF_MODE $::env(REPAIR_MODE)
set ::env(SIGNOFF_MODE) $::env(REPAIR_MODE)
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]

# the window in which the chip may deliver clk_cfg against clk_core, which hold must cover too
if { [info exists ::env(REPAIR_CFG_WINDOW)] && $::env(REPAIR_CFG_WINDOW) ne "" && [llength [get_clocks -quiet clk_cfg]] } {
  lassign $::env(REPAIR_CFG_WINDOW) early late
  set_clock_latency -source -early [expr { -$early }] [get_clocks clk_cfg]
  set_clock_latency -source -late $late [get_clocks clk_cfg]
}

# drivers that the SPEF leaves out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unlisted] } {
  error "repair audit: no parasitic annotation report"
}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name ne "" && ![string match Found* $name] } {
    set unannotated($name) 1
  }
}

# report_net gives capacitance in the library's unit
with_output_to_variable units { report_units }
if { ![regexp {capacitance 1pF} $units] } {
  error "repair audit: capacitance unit is not 1pF"
}

set period -
set core [get_clocks -quiet clk_core]
if { [llength $core] } {
  set period [format %.4f [get_property $core period]]
}

# Worst path through a pin and its endpoint, over the worst path of each path group. A mux
# select gating a clock is the tester's protocol, not a register check, so gated clock paths
# are left out.
proc worst_path { pin delay } {
  set slack -
  set end -
  foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
    if { [$path is_gated_clock] } {
      continue
    }
    set value [get_property $path slack]
    if { $slack eq "-" || $value < $slack } {
      set slack $value
      set end [get_full_name [get_property $path endpoint]]
    }
  }
  if { $slack ne "-" } {
    set slack [format %.4f $slack]
  }
  list $slack $end
}

# Inserted cells carry a flat name of letters and a serial number (hold123, load_slew45,
# clk_core_trunk6). Delay cells are kept whatever their name, since the hold repair also
# resizes cells of other repairs to them.
set out [open $::env(REPAIR_OUT) w]
puts $out "# repair audit mode=$::env(REPAIR_MODE) corner=$::env(REPAIR_CORNER) clk_core=$period unannotated=$unlisted"
puts $out [join {cell master area delay_rise delay_fall hold_slack setup_slack hold_end setup_end
  annotated load_fF slew loads} \t]

set rows 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if { ![regexp {^[A-Za-z][A-Za-z_]*[0-9]+$} $name] && ![string match sg13g2_dlygate* $master] } {
    continue
  }
  set area [format %.4f [get_property [get_lib_cells -of_objects $inst] area]]

  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if { [llength $outputs] != 1 } {
    puts $out [join [list $name $master $area - - - - - - - - - -] \t]
    incr rows
    continue
  }
  set output [lindex $outputs 0]

  # largest arc delay into the output, per transition
  set rise -
  set fall -
  foreach edge [get_timing_edges -to $output] {
    if { [get_property $edge sense] ni {positive_unate negative_unate non_unate} } {
      continue
    }
    foreach transition {rise fall} {
      set value [get_property $edge delay_max_$transition]
      if { [set $transition] eq "-" || $value > [set $transition] } {
        set $transition $value
      }
    }
  }
  if { $rise ne "-" } {
    set rise [format %.4f $rise]
    set fall [format %.4f $fall]
  }

  lassign [worst_path $output min] hold hold_end
  lassign [worst_path $output max] setup setup_end
  set slew [expr { max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) }]
  set slew [format %.4f $slew]

  # loads and total capacitance of the output net, in fF
  set net [get_nets -quiet -of_objects $output]
  set loads {}
  set load_cap -
  set annotated -
  if { [llength $net] } {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend loads [get_full_name $pin]
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend loads [get_full_name $port]
    }
    with_output_to_variable report { report_net -digits 6 $net }

    # a range where the rise and fall pin capacitances differ, of which the larger is taken
    set number {[0-9.]+(?:[eE][-+]?[0-9]+)?}
    if { ![regexp "Total capacitance: ($number)(?:-($number))?\n" $report -> low high] } {
      error "repair audit: no total capacitance for net [get_full_name $net]"
    }
    set total [expr { $high eq "" ? $low : $high }]
    set load_cap [format %.2f [expr { $total * 1000.0 }]]
    if { [llength $loads] } {
      set annotated [expr { [info exists unannotated([get_full_name $output])] ? 0 : 1 }]
    }
  }

  puts $out [join [list $name $master $area $rise $fall $hold $setup $hold_end $setup_end $annotated \
    $load_cap $slew [expr { [llength $loads] ? [join $loads " "] : "-" }]] \t]
  incr rows
}
puts $out "# complete rows=$rows"
close $out
puts "repair audit: $rows cells, $::env(REPAIR_MODE) at the $::env(REPAIR_CORNER) corner"
