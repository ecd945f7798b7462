# The report queue region has served placement. Removed here, it lets timing
# repair and the clock tree put their buffers among the queue's cells.
set block [ord::get_db_block]
set region [$block findRegion report_queue]
if { $region ne "NULL" } {
  odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] port_buffers.tcl]

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement
source [file join [file dirname [info script]] place_report.tcl]
