# clock gating check of every functional clock gate, one mode and corner, as sign-off times them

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

set delay $::env(GATE_CHECK_DELAY)
set out [open $::env(MARGIN_OUT) w]
set gates 0
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst ref_name] ne "sg13g2_slgcp_1" } {
    continue
  }
  set name [get_full_name $inst]

  # release 2.0 uses none of its spares, and their inputs are tied
  if { [string match spare_* $name] } {
    continue
  }

  incr gates
  set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay $delay -group_path_count 1]
  if { [llength $paths] == 0 } {
    puts $out [join [list $name - - -] \t]
    continue
  }
  set path [lindex $paths 0]
  set clock [get_property $path endpoint_clock]
  puts $out [join [list $name [format %.4f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] \
    [expr { $clock eq "" || $clock eq "NULL" ? "-" : [get_name $clock] }]] \t]
}
close $out
puts "gate checks: $gates gates written to $::env(MARGIN_OUT)"
