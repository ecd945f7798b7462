source [file join $::env(CAYENNE_FLOW) clock_report.tcl]
source [file join $::env(CAYENNE_FLOW) timing_report.tcl]
clock_tree_report $::env(REPORTS_DIR)/6_clock_tree.rpt
timing_summary $::env(REPORTS_DIR)/6_timing.rpt
