set ::clock_modes {func {0 0} shift {1 1} capture {1 0}}

# register and macro clock pins, clock gates and latches left out
proc clock_sinks {} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      set pins {A_CLK B_CLK}
    } elseif { [regexp {^sg13g2_s?df} [$master getName]] } {
      set pins {CLK}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        lappend sinks [get_pins "[$inst getName]/$pin"]
      }
    }
  }
  return $sinks
}

proc set_clock_mode { mode } {
  lassign [dict get $::clock_modes $mode] test_mode scan_enable
  set_case_analysis $test_mode [get_ports test_mode]
  set_case_analysis $scan_enable [get_ports scan_en]
  if { $mode eq "shift" } {
    set_case_analysis 0 [get_ports {clk_core clk_smp}]
  }
}

proc unset_clock_mode { mode } {
  unset_case_analysis [get_ports {test_mode scan_en}]
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports {clk_core clk_smp}]
  }
}

# {clock {scene latency}} of the rising edge, midway between early and late
proc rise_arrivals { pin } {
  set found {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    with_output_to_variable text { report_arrival -scene $name -digits 4 $pin }
    foreach { all clock early late } [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict set found $clock $name [expr { ($early + $late) / 2 }]
    }
  }
  return $found
}

# one line for each clock and scene, and the shared window of clk_core and clk_cfg
proc clock_tree_report { file } {
  set out [open $file w]
  set sinks [clock_sinks]
  puts $out [format "%-8s %-6s %-12s %6s %8s %8s %8s %8s  %s" mode corner clock sinks earliest latest mean spread "earliest and latest sink"]
  foreach mode [dict keys $::clock_modes] {
    set_clock_mode $mode
    set table {}
    foreach pin $sinks {
      dict for { clock scenes } [rise_arrivals $pin] {
        dict for { scene time } $scenes {
          dict lappend table [list $scene $clock] [list $time [get_full_name $pin]]
          if { $mode eq "func" && $clock in {clk_core clk_cfg} } {
            dict lappend table [list $scene clk_core+cfg] [list $time [get_full_name $pin]]
          }
        }
      }
    }
    foreach key [lsort [dict keys $table]] {
      lassign $key scene clock
      set entries [lsort -real -index 0 [dict get $table $key]]
      set times [lmap entry $entries { lindex $entry 0 }]
      set first [lindex $entries 0]
      set last [lindex $entries end]
      set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
      puts $out [format "%-8s %-6s %-12s %6d %8.3f %8.3f %8.3f %8.3f  %s %s" $mode $scene $clock \
        [llength $times] [lindex $first 0] [lindex $last 0] $mean \
        [expr { [lindex $last 0] - [lindex $first 0] }] [lindex $first 1] [lindex $last 1]]
    }
    unset_clock_mode $mode
  }
  close $out
}
