foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set root [pwd]
set report_script [file normalize [info script]]

# exceptions as the constraints are read
# Each call is noted with its file and line. Path exceptions are held back until each has been
# counted on the paths it would take over, and the others take effect at once.
set held_back {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set exceptions {}

proc call_site {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] ne $::report_script} {
      return [string map [list $::root/ {}] [dict get $frame file]]:[dict get $frame line]
    }
  }
  return ?
}

proc note_exception {command arguments} {
  lappend ::exceptions [list $command [call_site] $arguments]
  if {$command ni $::held_back} {
    ::sta::$command {*}$arguments
  }
}

foreach command [concat $held_back set_case_analysis set_disable_timing set_logic_zero set_logic_one \
                   set_logic_dc set_sense set_clock_sense] {
  if {[info commands ::sta::$command] eq ""} {
    continue
  }
  catch {rename ::$command {}}
  proc ::$command {args} "note_exception $command \$args"
}

# constraints of the mode, timed as sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set clock_tree_built 1
set mode $::env(MODE_NAME)
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# endpoints
proc timed_endpoints {args} {
  set found {}
  foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$args] {
    dict set found [get_full_name [get_property $end endpoint]] 1
  }
  return $found
}

set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict lappend clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

proc constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# An endpoint is constant where its pin or every clock of its register is.
proc endpoint_states {} {
  set timed [timed_endpoints]
  set states {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[dict exists $timed $name]} {
      dict set states $name timed
      continue
    }
    set held [constant $pin]
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {!$held && [dict exists $::clock_pins $instance]} {
      set held 1
      foreach clock_pin [dict get $::clock_pins $instance] {
        set held [expr {$held && [constant $clock_pin]}]
      }
    }
    dict set states $name [expr {$held ? "constant" : "untimed"}]
  }
  return $states
}

# delay bounds first, since they time paths from inputs that no clock launches
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command in {set_max_delay set_min_delay}} {
    ::sta::$command {*}$arguments
  }
}

proc filters {command arguments} {
  set filter {}
  set groups {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend filter $word [lindex $arguments [incr at]]
    } elseif {$word eq "-group"} {
      lappend groups [lindex $arguments [incr at]]
    } elseif {$word in {-name -comment}} {
      incr at
    }
  }
  if {$command ne "set_clock_groups"} {
    return [list $filter]
  }
  set pairs {}
  foreach from $groups {
    foreach to $groups {
      if {$from ne $to} {
        lappend pairs [list -from $from -to $to]
      }
    }
  }
  return $pairs
}

proc describe {arguments} {
  set words {}
  foreach word $arguments {
    if {[llength $word] > 1 || [string match _*_p_* $word]} {
      set names {}
      foreach object $word {
        if {[catch {get_full_name $object} name] && [catch {get_name $object} name]} {
          set name $object
        }
        regsub {\[[0-9]+\]$} $name {[*]} name
        if {$name ni $names} {
          lappend names $name
        }
      }
      set word "{[join $names { }]}"
    }
    lappend words $word
  }
  join $words { }
}

# Clocks timed together, such as a divided clock and its source, count as one clock.
proc clock_family {clock} {
  if {$clock eq ""} {
    return ""
  }
  set name [get_name $clock]
  if {$name in $::env(SYNCHRONOUS_CLOCKS)} {
    return [lindex $::env(SYNCHRONOUS_CLOCKS) 0]
  }
  return $name
}

# endpoints under each path exception
# A false path or multicycle inside one clock also keeps the endpoints where launch and capture
# clock are the same, for the proof below.
set rows {}
set excepted {}
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command ni $held_back} {
    continue
  }
  set pins {}
  set inside {}
  foreach filter [filters $command $arguments] {
    foreach end [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1 {*}$filter] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      dict set pins $name 1
      set launch [clock_family [get_property $end startpoint_clock]]
      if {$command in {set_false_path set_multicycle_path} && $launch ne ""
          && $launch eq [clock_family [get_property $end endpoint_clock]]} {
        dict set inside $name $pin
      }
    }
  }
  set excepted [dict merge $excepted $pins]
  lappend rows [list $command $site [dict size $pins] [describe $arguments] $inside]
}

# the rest of the path exceptions, then what stays timed
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command in $held_back && $command ni {set_max_delay set_min_delay}} {
    ::sta::$command {*}$arguments
  }
}
set states [endpoint_states]

# endpoints that each constant makes untimed or constant
# Each constant is lifted and set again. An endpoint counts where the constant stops its timing,
# or holds it where it was only untimed before.
foreach exception $exceptions {
  lassign $exception command site arguments
  if {$command in $held_back} {
    continue
  }
  switch $command {
    set_case_analysis { unset_case_analysis [lindex $arguments end] }
    set_disable_timing { ::sta::unset_disable_timing {*}$arguments }
    default { error "$site: $command is not counted by this report" }
  }
  set states_without [endpoint_states]
  ::sta::$command {*}$arguments
  set count 0
  dict for {name state} $states {
    # a pin that is no endpoint without the constant passed its paths on
    set before timed
    if {[dict exists $states_without $name]} {
      set before [dict get $states_without $name]
    }
    if {$state ne "timed" && $state ne $before && $before ne "constant"} {
      puts "$site: $name $before, $state"
      incr count
    }
  }
  lappend rows [list $command $site $count [describe $arguments] {}]
}

# proof for false paths and multicycles inside one clock
# With the ports at the values that the specification gives the mode (scan_en is left free in
# shift only to time it), a scan flop or clock gate whose SCE is 1 takes nothing from D or GATE.
# Every endpoint inside one clock must be such a pin.
foreach setting $::env(MODE_PORTS) {
  lassign [split $setting =] port value
  set_case_analysis $value [get_ports $port]
}
set unproved 0
set proved_rows {}
foreach row $rows {
  set inside [lindex $row 4]
  set proved 0
  dict for {name pin} $inside {
    set scan_enable [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == SCE"]
    if {[get_property $pin name] in {D GATE} && [llength $scan_enable]
        && [sta::pin_sim_logic_value [lindex $scan_enable 0]] eq "1"} {
      incr proved
    }
  }
  incr unproved [expr {[dict size $inside] - $proved}]
  lappend proved_rows [lreplace $row 4 4 [dict size $inside] $proved]
}

# report
set commit [exec git -C $root log -1 --format=%h]
if {[exec git -C $root status --porcelain constraints] ne ""} {
  append commit " with changed constraints"
}
set timed 0
dict for {name state} $states {
  incr timed [expr {$state eq "timed"}]
}
set report [open $::env(REPORT_FILE) w]
puts $report "mode $mode, commit $commit, layout $::env(LAYOUT_DB)"
puts $report "[llength $rows] exceptions, [dict size $states] endpoints, $timed timed"
puts $report ""
puts $report [format "%-18s %-30s %9s %6s %6s  %s" exception site endpoints inside proved arguments]
set sum 0
foreach row $proved_rows {
  lassign $row command site count text inside proved
  if {$command ni {set_false_path set_multicycle_path}} {
    set inside -
    set proved -
  }
  puts $report [format "%-18s %-30s %9d %6s %6s  %s" $command $site $count $inside $proved $text]
  if {$command in $held_back} {
    incr sum $count
  }
}
puts $report ""
puts $report "path exceptions: $sum endpoints over all rows, [dict size $excepted] distinct"
puts $report "inside one clock without proof: $unproved endpoints"
close $report

if {$unproved > 0} {
  utl::error FLW 70 "$mode: $unproved endpoints of false paths or multicycles inside one clock have no proof"
}
