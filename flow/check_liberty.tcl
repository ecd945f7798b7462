set mode $::env(CHECK_MODE)
set model [expr { [info exists ::env(CHECK_MODEL)] && $::env(CHECK_MODEL) ne "" }]

# design, flat or as the model in a wrapper
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if { $model } {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)
} else {
  read_db $::env(CHECK_LAYOUT)
  read_spef $::env(CHECK_SPEF)
}

# bounds with -ignore_clock_latency
# A model's arcs hold the clock tree, which such a bound cannot leave out, so both timings take
# these bounds with the latencies.
proc counted_bound { command args } {
  $command {*}[lsearch -all -inline -not -exact $args -ignore_clock_latency]
}
foreach command { set_max_delay set_min_delay } {
  rename $command plain_$command
  interp alias {} $command {} counted_bound plain_$command
}

# port budgets
# The budgets count from the clock's arrival at a register inside the model. Both timings count
# them from the clock port instead and add the flat arrival at that register to the delay, which
# unlike a reference pin also counts under a set_max_delay bound. The constraints source the
# helper that defines at_mean_arrival, so it is replaced after each source.
set arrivals {}
if { $model } {
  set references [open $::env(CHECK_REFERENCES)]
  foreach line [split [read $references] \n] {
    if { [regexp {^reference (\S+) (\S+) (\S+) } $line -> clock early late] } {
      dict set arrivals $clock [dict create min $early max $late]
    }
  }
  close $references
}

proc port_arrival { clock } {
  if { !$::model && ![dict exists $::arrivals $clock] } {
    set reference [register_arrival $clock]
    if { [llength $reference] < 4 } {
      return $reference
    }
    set pin [lindex $reference 3]
    dict set ::arrivals $clock [dict create min [get_property $pin arrival_min_rise] max [get_property $pin arrival_max_rise] \
      pin [get_full_name $pin]]
  }
  if { ![dict exists $::arrivals $clock] } {
    return [list -clock $clock]
  }
  list -clock $clock -reference_pin [lindex [get_property [get_clocks $clock] sources] 0]
}
set port_budget { port_arrival $clock }
proc keep_port_arrival { args } {
  if { [info procs ::at_mean_arrival] eq "" || [info body ::at_mean_arrival] eq $::port_budget } {
    return
  }
  if { [info procs ::register_arrival] ne "" } {
    rename ::register_arrival {}
  }
  rename ::at_mean_arrival ::register_arrival
  proc ::at_mean_arrival { clock } $::port_budget
}
trace add execution source leave keep_port_arrival

# An input takes the late arrival for setup and the early one for hold, an output the reverse.
proc shifted_delay { command args } {
  if { [lsearch -exact $args -reference_pin] < 0 } {
    return [$command {*}$args]
  }
  set options {}
  set sides {}
  set values {}
  for { set at 0 } { $at < [llength $args] } { incr at } {
    set word [lindex $args $at]
    if { $word in { -clock -reference_pin } } {
      lappend options $word [lindex $args [incr at]]
    } elseif { $word in { -min -max } } {
      lappend sides [string range $word 1 end]
    } elseif { [string match -* $word] && ![string is double -strict $word] } {
      lappend options $word
    } else {
      lappend values $word
    }
  }
  lassign $values delay ports
  set clock [get_full_name [get_clocks [lindex $options [lsearch -exact $options -clock]+1]]]
  if { ![dict exists $::arrivals $clock] } {
    error "the flat timing gave no reference arrival of $clock"
  }
  if { $sides eq {} } {
    set sides { min max }
  }
  foreach side $sides {
    if { $command eq "plain_set_input_delay" } {
      set shift [dict get $::arrivals $clock $side]
    } else {
      set shift [expr { -[dict get $::arrivals $clock [dict get { min max max min } $side]] }]
    }
    $command {*}$options -$side [expr { $delay + $shift }] $ports
  }
}
foreach command { set_input_delay set_output_delay } {
  rename $command plain_$command
  interp alias {} $command {} shifted_delay plain_$command
}

# mode constraints as sign-off reads them
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# The clock path that a budget's register shares with a launching one lies inside the model.
set sta_crpr_enabled 0

# Sign-off infers no gating check in this block. The layout tool infers one where scan_en
# selects an OCC clock mux, and no model holds it.
set sta_gated_clock_checks_enabled 0

set out [open $::env(CHECK_SLACKS) w]

# clocks
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  set source [expr { [llength $sources] ? [get_full_name [lindex $sources 0]] : "-" }]
  puts $out "clock [get_full_name $clock] [get_property $clock period] $source"
}

# reference arrivals
if { !$model } {
  dict for { clock arrival } $arrivals {
    puts $out "reference $clock [dict get $arrival min] [dict get $arrival max] [dict get $arrival pin]"
  }
}

# worst setup and hold slack from each input and to each output
# A path that ends at a pin without a check (a mux input that case analysis disables) has no arc
# in a model.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { $name in $clock_ports } {
    continue
  }
  set end [expr { [get_property $port direction] eq "input" ? "-from" : "-to" }]
  foreach { side check } { max setup min hold } {
    set worst none
    set clocks -
    foreach path [find_timing_paths $end $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set capture [get_property $path endpoint_clock]
      if { $capture eq "" && ![[get_property $path endpoint] is_top_level_port] } {
        continue
      }
      set slack [get_property $path slack]
      if { $worst eq "none" || $slack < $worst } {
        set worst $slack
        set launch [get_property $path startpoint_clock]
        set clocks [expr { $launch eq "" ? "-" : [get_full_name $launch] }]>[expr { $capture eq "" ? "-" : [get_full_name $capture] }]
      }
    }
    puts $out "slack $check $name $worst $clocks"
  }
}
puts $out "end"
close $out
