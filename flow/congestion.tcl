read_db $::env(LAYOUT_DB)
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -allow_congestion -verbose
