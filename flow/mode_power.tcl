# power of one mode at the slow corner with a uniform switching activity, for the modes that have no workload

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

# shift leaves scan_en free for timing; here it is held as the tester holds it
foreach { port value } $::env(MODE_CASES) {
  set_case_analysis $value [get_ports $port]
}

# random scan data toggles each flop on half the shift cycles
set_power_activity -global -activity $::env(MODE_ACTIVITY) -duty 0.5
report_power > $::env(MARGIN_OUT)
