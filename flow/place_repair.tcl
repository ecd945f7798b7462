# The report queue region has served placement. Removed here, it lets timing
# repair and the clock tree put their buffers among the queue's cells.
set block [ord::get_db_block]
set region [$block findRegion report_queue]
if { $region ne "NULL" } {
  odb::dbRegion_destroy $region
}

# Each port's buffer is moved beside its pin, so that the wire from the pin
# stays short and a timing model of the block sees a cell, not a long wire.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { ![[$inst getMaster] isCoreAutoPlaceable] || [llength [$inst getITerms]] > 4 } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  incr moved
}
puts "port buffers moved to their pins: $moved"
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement
source [file join [file dirname [info script]] place_report.tcl]
