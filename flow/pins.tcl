set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr { [$die dx] / double($dbu) }]
set die_h [expr { [$die dy] / double($dbu) }]
set core [$block getCoreArea]
set top_margin [expr { ([$die yMax] - [$core yMax]) / double($dbu) }]
set bottom_margin [expr { ([$core yMin] - [$die yMin]) / double($dbu) }]

# sram sizes from the masters in the sample buffer and the work banks
foreach inst [$block getInsts] {
  if { [regexp {(u_sbuf0|u_work0)[./]u_mem$} [$inst getName] -> wrapper] } {
    set master($wrapper) [$inst getMaster]
  }
}
foreach wrapper {u_sbuf0 u_work0} {
  if { ![info exists master($wrapper)] } {
    utl::error FLW 4 "no SRAM inside $wrapper"
  }
}
set sbuf_h [expr { [$master(u_sbuf0) getHeight] / double($dbu) }]
set bank_w [expr { [$master(u_work0) getWidth] / double($dbu) }]
set bank_h [expr { [$master(u_work0) getHeight] / double($dbu) }]

# clocks and resets at the southwest corner
set_io_pin_constraint -pin_names {clk_core clk_smp clk_cfg clk_scan rst_core_n rst_smp_n rst_cfg_n} \
  -region left:5-90

# samples at the height of the sample buffer channel
set channel_y [expr { $die_h - $top_margin - $sbuf_h - 60 }]
set_io_pin_constraint -pin_names [get_ports {smp_*}] \
  -region left:[expr { $channel_y - 50 }]-[expr { $channel_y + 50 }]

# host and test on the south edge, west of the residual quad
set quad_w [expr { 2 * $bank_w + 80 }]
set south_end [expr { $die_w - $quad_w - 60 }]
set_io_pin_constraint -pin_names [concat [get_ports {axi_*}] [get_ports {scan_*}] [get_ports test_mode]] \
  -region bottom:110-$south_end

# reports on the east edge in the middle band
set band_low [expr { $bottom_margin + 2 * $bank_h + 300 + 20 }]
set band_high [expr { $die_h - $top_margin - 2 * $bank_h - 180 - 20 }]
set_io_pin_constraint -pin_names [get_ports {rpt_*}] -region right:$band_low-$band_high
