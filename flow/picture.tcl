set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lefs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lefs/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram_lefs/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)

set options {}
if { [info exists ::env(LAYOUT_VIEW)] && $::env(LAYOUT_VIEW) eq "clock" } {
  foreach kind {Signal Power Ground} {
    lappend options -display_option [list Nets/$kind false]
  }
}
if { [info exists ::env(LAYOUT_VIEW)] && $::env(LAYOUT_VIEW) eq "cells" } {
  foreach kind {Signal Power Ground Clock} {
    lappend options -display_option [list Nets/$kind false]
  }
}

set resolution 2
if { [info exists ::env(LAYOUT_RESOLUTION)] } {
  set resolution $::env(LAYOUT_RESOLUTION)
}
if { [info exists ::env(LAYOUT_AREA)] } {
  lappend options -area $::env(LAYOUT_AREA)
}
save_image -resolution $resolution {*}$options $::env(LAYOUT_IMAGE)
