set layout $::env(CHECK_LAYOUT)
set mode $::env(CHECK_MODE)

# design at the slow corner
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if { [string match *.odb $layout] } {
  read_db $layout
} else {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
}
source $::env(CHECK_RC)

# mode constraints as sign-off reads them, with the tree's delays
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { [info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne "" } {
  read_spef $::env(CHECK_SPEF)
  set parasitics "spef $::env(CHECK_SPEF)"
} elseif { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CHECK_RULES)
  set spef [file rootname $::env(CHECK_SINKS)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routing"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# clock pins of every flop, latch and SRAM, with the clocks that reach them
set out [open $::env(CHECK_SINKS) w]
puts $out "parasitics $parasitics"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_s?df} $master] } {
    set pins CLK
  } elseif { [regexp {^sg13g2_dl} $master] } {
    set pins GATE_N
  } elseif { [string match RM_IHPSG13_* $master] } {
    set pins {A_CLK B_CLK}
  } else {
    continue
  }
  foreach pin_name $pins {
    set iterm [$inst findITerm $pin_name]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    set pin [get_pins "[$inst getName]/$pin_name"]
    set clocks {}
    foreach clock [get_property $pin clocks] {
      lappend clocks [get_full_name $clock]
    }
    set clocks [lsort $clocks]
    if { [llength $clocks] == 0 } {
      puts $out "sink none 0 $master [$inst getName]/$pin_name"
    } else {
      puts $out "sink [join $clocks ,] [get_property $pin arrival_max_rise] $master [$inst getName]/$pin_name"
    }
  }
}
close $out
