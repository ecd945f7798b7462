estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement
source [file join [file dirname [info script]] place_report.tcl]
