estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set out [open $report w]
foreach clock {clk_core clk_smp clk_cfg clk_scan} {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    continue
  }
  set group [get_clocks $clock]
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1000 -corner slow]
  set worst 0
  set total 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < $worst } { set worst $slack }
    if { $slack < 0 } { set total [expr { $total + $slack }] }
  }
  puts $out [format "%-9s wns %8.3f  tns(1000 worst ends) %10.3f" $clock $worst $total]
}
close $out
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -corner slow -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $report
