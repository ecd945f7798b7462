set mode $::env(VIEW_MODE)

# routed block at one corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(VIEW_SPEF)

# mode constraints as sign-off reads them, without the board's driver
# A driving cell would be counted into every arc of the model, so ports.tcl is told to set none.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set driving_cell ""
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# no driver on any input
foreach port [all_inputs] {
  if { [get_property $port slew_max_rise] > 0 || [get_property $port slew_max_fall] > 0 } {
    error "[get_full_name $port] has a driver, which the model would hold"
  }
}

# model
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name cayenne $::env(VIEW_LIB)
