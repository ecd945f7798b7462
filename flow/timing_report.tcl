# worst and total negative slack for each corner, then the worst paths
proc slack_figures { scene delay } {
  set ends [find_timing_paths -path_delay $delay -scenes $scene -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set total 0.0
  foreach end $ends {
    set total [expr { $total + [get_property $end slack] }]
  }
  set worst [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  set worst_slack [expr { [llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0 }]
  return [list $worst_slack $total [llength $ends]]
}

proc timing_summary { file } {
  set out [open $file w]
  puts $out [format "%-6s %10s %10s %8s %10s %10s %8s" corner setup_wns setup_tns failing hold_wns hold_tns failing]
  foreach scene [sta::scenes] {
    set name [$scene name]
    lassign [slack_figures $name max] setup_worst setup_total setup_count
    lassign [slack_figures $name min] hold_worst hold_total hold_count
    puts $out [format "%-6s %10.3f %10.3f %8d %10.3f %10.3f %8d" $name \
      $setup_worst $setup_total $setup_count $hold_worst $hold_total $hold_count]
  }
  close $out
  foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 5 -format end >> $file
    report_checks -path_delay min -scenes [$scene name] -group_path_count 5 -format end >> $file
  }
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $file
  report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $file
}
