# worst setup and hold endpoints of one mode and corner, as sign-off times them

foreach lib $::env(MARGIN_LIBS) {
  read_liberty $lib
}
read_db $::env(MARGIN_DB)
read_spef $::env(MARGIN_SPEF)

set ::SIGNOFF_MODE $::env(MARGIN_MODE)
set ::env(SIGNOFF_MODE) $::env(MARGIN_MODE)
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

set count $::env(MARGIN_COUNT)
set out [open $::env(MARGIN_OUT) w]
foreach { check delay } { setup max hold min } {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    # a mux select gating a clock is the tester's protocol, not a register check
    if { [$end is_gated_clock] } {
      continue
    }
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    puts $out [join [list $check [format %.4f [get_property $end slack]] \
      [get_full_name $start] [get_full_name $finish] \
      [expr { $start_clock eq "" || $start_clock eq "NULL" ? "-" : [get_name $start_clock] }] \
      [expr { $end_clock eq "" || $end_clock eq "NULL" ? "-" : [get_name $end_clock] }]] \t]
  }
}
close $out
