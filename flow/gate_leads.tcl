# lead of each functional clock gate: the mean arrival at the clock pins that it drives less the
# arrival at its CLK, func at one corner

foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(MARGIN_DB)
read_spef $::env(MARGIN_SPEF)

set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

set kind $::env(LEAD_ARRIVAL)
set out [open $::env(MARGIN_OUT) w]
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if { [get_property $inst ref_name] ne "sg13g2_slgcp_1" || [string match spare_* $name] } {
    continue
  }
  set total 0.0
  set count 0
  foreach pin [get_fanout -from [get_pins $name/GCLK] -endpoints_only -flat] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set arrival [get_property $pin $kind]
    if { $arrival ne "" } {
      set total [expr { $total + $arrival }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 150 "clock gate $name reaches no clock pin"
  }
  set lead [expr { $total / $count - [get_property [get_pins $name/CLK] $kind] }]
  puts $out [join [list $name [format %.4f $lead] $count] \t]
}
close $out
