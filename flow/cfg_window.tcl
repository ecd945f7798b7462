# slack of the paths between clk_cfg and clk_core with clk_cfg early and late by the chip's window,
# func, hold at the fast corner or setup at the slow one (CFG_DELAY min or max), as sign-off times
# the mode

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

# the window, in ns before and after clk_core
lassign $::env(CFG_WINDOW) early late
set_clock_latency -source -early [expr { -$early }] [get_clocks clk_cfg]
set_clock_latency -source -late $late [get_clocks clk_cfg]

set out [open $::env(MARGIN_OUT) w]
foreach { from to } { clk_cfg clk_core clk_core clk_cfg } {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $::env(CFG_DELAY) \
    -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts $out [join [list $from $to - - -] \t]
    continue
  }
  set path [lindex $paths 0]
  puts $out [join [list $from $to [format %.4f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
}
close $out
puts "cfg window: $early ns early, $late ns late"
