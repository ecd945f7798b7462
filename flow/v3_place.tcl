set block [ord::get_db_block]

# SRAM capture flops at their pins
# The sample buffer's read data leaves the SRAM 5.6 ns after its clock at the slow corner, and
# the placer drew its capture flops to their loads at one end of the 700 um row of data pins,
# which cost the far bits two repeaters and their slew. Each flop whose D is driven by an SRAM
# output alone goes to the row beside that pin, outside the halo, and legalization follows. The
# spare groups come after, so that their lattice reaches the moved flops.
# the floorplan's macro halo is 10 um
set gap [expr { round(12.0 * [$block getDbUnitsPerMicron]) }]
set moved 0
foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
      }
    }
    if { [llength $loads] != 1 } {
      continue
    }
    set load [lindex $loads 0]
    set flop [$load getInst]
    if { ![regexp {^sg13g2_s?df} [[$flop getMaster] getName]] || [[$load getMTerm] getName] ne "D" } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { ([$pin xMin] + [$pin xMax]) / 2 - [[$flop getMaster] getWidth] / 2 }]
    if { [$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] } {
      set y [expr { [$box yMin] - $gap - [[$flop getMaster] getHeight] }]
    } else {
      set y [expr { [$box yMax] + $gap }]
    }
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 130 "$moved SRAM capture flops beside their pins"

source [file join $::env(CAYENNE_FLOW) v2_spares.tcl]
