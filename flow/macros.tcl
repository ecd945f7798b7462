set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# sram wrappers by instance name
set srams [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [lsearch -exact $::env(SRAM_MASTERS) [$master getName]] < 0 } {
    continue
  }
  if { ![regexp {(u_[A-Za-z0-9_]+)[./]u_mem$} [$inst getName] -> wrapper] } {
    utl::error FLW 1 "SRAM [$inst getName] is not inside a named wrapper"
  }
  dict set srams $wrapper $inst
}
foreach wrapper {u_sbuf0 u_sbuf1 u_work0 u_work1 u_work2 u_work3 u_resid0 u_resid1 u_ref0 u_ref1} {
  if { ![dict exists $srams $wrapper] } {
    utl::error FLW 2 "no SRAM inside $wrapper"
  }
}

# sizes from the masters, two-port buffer and single-port bank
set sbuf_master [[dict get $srams u_sbuf0] getMaster]
set bank_master [[dict get $srams u_work0] getMaster]
set sbuf_w [expr { [$sbuf_master getWidth] / double($dbu) }]
set sbuf_h [expr { [$sbuf_master getHeight] / double($dbu) }]
set bank_w [expr { [$bank_master getWidth] / double($dbu) }]
set bank_h [expr { [$bank_master getHeight] / double($dbu) }]
puts [format "sram sizes: buffer %.2f x %.2f um, bank %.2f x %.2f um" $sbuf_w $sbuf_h $bank_w $bank_h]

# channels between the rows of each pair, spine between columns
set sbuf_channel 120
set work_channel 180
set rebuild_channel 300
set spine 80
set quad_w [expr { 2 * $bank_w + $spine }]

set plan [dict create]

# northeast work quad, pins of both rows facing the butterfly channel
set left_x [expr { $core_x1 - $quad_w }]
set right_x [expr { $core_x1 - $bank_w }]
set top_y [expr { $core_y1 - $bank_h }]
set low_y [expr { $top_y - $work_channel - $bank_h }]
dict set plan u_work0 [list $left_x $top_y R0]
dict set plan u_work1 [list $right_x $top_y R0]
dict set plan u_work2 [list $left_x $low_y MX]
dict set plan u_work3 [list $right_x $low_y MX]

# southeast residual and reference quad
set low_y $core_y0
set top_y [expr { $core_y0 + $bank_h + $rebuild_channel }]
dict set plan u_resid0 [list $left_x $top_y R0]
dict set plan u_ref0 [list $right_x $top_y R0]
dict set plan u_resid1 [list $left_x $low_y MX]
dict set plan u_ref1 [list $right_x $low_y MX]

# northwest sample buffer pair beside the work quad
set sbuf_x $core_x0
set sbuf_top [expr { $core_y1 - $sbuf_h }]
if { $sbuf_x + $sbuf_w + 2 * $halo_x + 20 > $left_x } {
  # the core is too narrow for both north rows, so the pair moves to the
  # southwest corner and the front logic follows it there
  utl::warn FLW 3 "core width [expr { $core_x1 - $core_x0 }] um leaves no room beside the work quad, sample buffers go southwest"
  set sbuf_top [expr { $core_y0 + $sbuf_h + $sbuf_channel }]
}
dict set plan u_sbuf0 [list $sbuf_x $sbuf_top R0]
dict set plan u_sbuf1 [list $sbuf_x [expr { $sbuf_top - $sbuf_channel - $sbuf_h }] MX]

set grid [[[ord::get_db] getTech] getManufacturingGrid]
dict for { wrapper place } $plan {
  lassign $place x y orient
  set inst [dict get $srams $wrapper]
  $inst setOrient $orient
  set x_dbu [expr { int(round($x * $dbu / $grid)) * $grid }]
  set y_dbu [expr { int(round($y * $dbu / $grid)) * $grid }]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus FIRM
  puts [format "macro %-9s %-32s %9.2f %9.2f %s" $wrapper [$inst getName] $x $y $orient]
}
