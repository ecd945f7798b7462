# slack at the endpoints of the patch's paths, one mode and corner, as sign-off times them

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

set endpoints {}
foreach flop { spare_g41_sdfrbpq_1_0 spare_g26_sdfrbpq_1_0 spare_g22_sdfrbpq_1_0 spare_g17_sdfrbpq_1_0
               spare_g16_sdfrbpq_1_0 } {
  lappend endpoints $flop/D $flop/SCD $flop/RESET_B
}
foreach pin { {u_cfg.axi_rdata[5]$_DFFE_PP_/D} {u_core.u_seq.search_clear$_DFF_PP0_/SCD}
              {u_core.u_rebuild.ref_bin_q[2]$_DFFE_PP0P_/SCD} {u_cfg.ref_addr[4]$_DFFE_PP_/SCD}
              {u_cfg.axi_rdata[4]$_DFFE_PP_/SCD} } {
  lappend endpoints $pin
}

set out [open $::env(MARGIN_OUT) w]
foreach endpoint $endpoints {
  set pin [get_pins $endpoint]
  if { [llength $pin] != 1 } {
    error "no pin $endpoint"
  }
  set row [list $endpoint]
  foreach delay { max min } {
    set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
    lappend row [expr { [llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-" }]
  }
  puts $out [join $row \t]
}
close $out
