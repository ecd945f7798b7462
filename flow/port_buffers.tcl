set block [ord::get_db_block]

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
  # after the tree, only cells that repair left far from their pin move
  if { [info exists ::port_buffer_reach] } {
    lassign [$inst getLocation] at_x at_y
    set dbu [$block getDbUnitsPerMicron]
    if { abs($at_x - $x) + abs($at_y - $y) <= $::port_buffer_reach * $dbu } {
      continue
    }
    puts "port buffer [$inst getName] of [$bterm getName] moved to its pin"
  }
  $inst setLocation $x $y
  incr moved
}
puts "port buffers moved to their pins: $moved"
detailed_placement
