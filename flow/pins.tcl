set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr { [$die dx] / double($dbu) }]
set die_h [expr { [$die dy] / double($dbu) }]
set core [$block getCoreArea]
set top_margin [expr { ([$die yMax] - [$core yMax]) / double($dbu) }]
set bottom_margin [expr { ([$core yMin] - [$die yMin]) / double($dbu) }]

# clocks and resets at the southwest corner
set_io_pin_constraint -pin_names {clk_core clk_smp clk_cfg clk_scan rst_core_n rst_smp_n rst_cfg_n} \
  -region left:5-90

# samples at the height of the sample buffer channel
set channel_y [expr { $die_h - $top_margin - 136.97 - 60 }]
set_io_pin_constraint -pin_names [get_ports {smp_*}] \
  -region left:[expr { $channel_y - 50 }]-[expr { $channel_y + 50 }]

# host and test on the south edge, west of the residual quad
set quad_w [expr { 2 * 416.64 + 80 }]
set south_end [expr { $die_w - $quad_w - 60 }]
set_io_pin_constraint -pin_names [concat [get_ports {axi_*}] [get_ports {scan_*}] [get_ports test_mode]] \
  -region bottom:110-$south_end

# reports on the east edge in the middle band
set band_low [expr { $bottom_margin + 2 * 118.78 + 300 + 20 }]
set band_high [expr { $die_h - $top_margin - 2 * 118.78 - 180 - 20 }]
set_io_pin_constraint -pin_names [get_ports {rpt_*}] -region right:$band_low-$band_high
