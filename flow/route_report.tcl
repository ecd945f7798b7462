source [file join $::env(CAYENNE_FLOW) timing_report.tcl]
estimate_parasitics -global_routing
timing_summary $::env(REPORTS_DIR)/5_1_timing.rpt
