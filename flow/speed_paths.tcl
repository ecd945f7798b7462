# endpoints under the near-miss slack of one mode and corner, with their worst paths

foreach lib $::env(SPEED_LIBS) {
  read_liberty $lib
}
read_db $::env(SPEED_DB)

# parasitics
# Without a SPEF the placement estimate stands in, which serves only to try the script.
if { $::env(SPEED_SPEF) ne "" } {
  read_spef $::env(SPEED_SPEF)
} else {
  source $::env(SPEED_RC)
  estimate_parasitics -placement
}

set ::SIGNOFF_MODE $::env(SPEED_MODE)
set ::env(SIGNOFF_MODE) $::env(SPEED_MODE)
set ::clock_tree_built 1
read_sdc $::env(SPEED_SDC)
set_propagated_clock [all_clocks]

set delay $::env(SPEED_DELAY)
set near $::env(SPEED_NEAR)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# macro pins by their own shapes, cell pins by the cell's center
proc place_of { pin } {
  global block micron places
  if { [$pin is_top_level_port] } {
    set name [get_full_name $pin]
    set box [[$block findBTerm $name] getBBox]
  } else {
    set name [get_full_name [$pin instance]]
    if { [info exists places($name)] } {
      return $places($name)
    }
    set inst [$block findInst $name]
    if { [[$inst getMaster] isBlock] } {
      set name [get_full_name $pin]
      set box [[$inst findITerm [get_name $pin]] getBBox]
    } else {
      set box [$inst getBBox]
    }
  }
  set places($name) [list [format %.1f [expr { [$box xCenter] / double($micron) }]] \
                          [format %.1f [expr { [$box yCenter] / double($micron) }]]]
  return $places($name)
}

proc ref_of { pin } {
  if { [$pin is_top_level_port] } {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc name_of { object } {
  if { $object eq "" || $object eq "NULL" } {
    return -
  }
  return [get_name $object]
}

proc ns { value } {
  format %.4f [expr { $value * 1e9 }]
}

# parasitic coverage
# Drivers without a load (spare cells, unread SRAM outputs and port bits) carry no parasitics in
# the sign-off SPEF, so only drivers with a load count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unlisted]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  error "speed paths: no parasitic annotation report"
}
set unannotated $partial
set section ""
foreach line [split $annotation \n] {
  if { [regexp {^Found \d+ (partially )?unannotated} $line -> section] } {
    set section [expr { $section eq "" ? "none" : "partial" }]
    continue
  }
  set name [string trim $line]
  if { $section ne "none" || $name eq "" } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { [llength $driver] == 0 } {
    set driver [get_ports $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if { [llength $net] == 0 || $net eq "NULL" } {
    continue
  }
  set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
  foreach pin [get_pins -quiet -of_objects $net] {
    if { [get_property $pin direction] eq "input" } {
      lappend loads $pin
    }
  }
  if { [llength $loads] } {
    incr unannotated
  }
}
puts "speed paths: [expr { $unlisted + $partial }] drivers without parasitics, $unannotated of them with loads"

set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $near -sort_by_slack]

set table [open $::env(SPEED_OUT) w]
set paths [open [file rootname $::env(SPEED_OUT)].paths w]
puts $table [join {slack check start end start_clock end_clock start_ref end_ref path_delay gated_clock
  arrival required launch_latency capture_latency crpr margin stages} \t]

set rows 0
foreach end $ends {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set points [$end points]

  # the launching register's clock pin follows its output in the path's pin list
  set pins [[$end path] pins]
  set launch -
  set at [lsearch -exact $pins $start]
  if { $at >= 0 && $at + 1 < [llength $pins] && ![$start is_top_level_port] } {
    set clock_pin [lindex $pins $at+1]
    if { [$clock_pin instance] eq [$start instance] } {
      set launch [format %.4f [get_property $clock_pin arrival_${delay}_rise]]
    }
  }

  set stages 0
  set lines {}
  foreach point $points {
    set pin [get_property $point pin]
    set edge [$point edge]
    if { ![$pin is_top_level_port] && [get_property $pin direction] eq "output" } {
      incr stages
    }
    set slew [get_property $pin slew_${delay}_[expr { $edge eq "^" ? "rise" : "fall" }]]
    lappend lines [join [list [get_full_name $pin] [ref_of $pin] $edge [ns [$point arrival]] \
      [format %.4f $slew] {*}[place_of $pin]] \t]
  }
  if { ![$start is_top_level_port] } {
    incr stages -1
  }

  set capture [expr { [$end is_check] || [$end is_gated_clock] ? [ns [$end target_clk_delay]] : "-" }]
  puts $table [join [list [ns [$end slack]] [$end check_role] [get_full_name $start] [get_full_name $finish] \
    [name_of [get_property $end startpoint_clock]] [name_of [get_property $end endpoint_clock]] \
    [ref_of $start] [ref_of $finish] [$end is_path_delay] [$end is_gated_clock] \
    [ns [$end data_arrival_time]] [ns [$end data_required_time]] $launch $capture \
    [ns [$end check_crpr]] [ns [$end margin]] $stages] \t]
  puts $paths [join [list path $rows [llength $lines]] \t]
  foreach line $lines {
    puts $paths $line
  }
  incr rows
}

# totals from the timer, against which the table's sums are checked
set total [total_negative_slack -$delay]
set worst [worst_slack -$delay]
puts $table [format "# complete rows=%d tns=%.4f worst=%.4f unannotated=%d" $rows $total $worst $unannotated]
puts $paths "# complete paths=$rows"
close $table
close $paths
puts "speed paths: $rows endpoints under $near ns, $::env(SPEED_MODE) $delay"
