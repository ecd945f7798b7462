# Scratch session from the patched DEF: every released wire is held as a
# special wire, and the touched nets alone are routed, below Metal5.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PATCHED_DEF)
source [file join $::env(CAYENNE_FLOW) eco_procs.tcl]
source [file join $::env(CAYENNE_FLOW) eco3_procs.tcl]

set touched [dict create]
set file [open $::env(TOUCHED_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [find_net $name]
  if { $net eq "NULL" } {
    utl::error FLW 130 "no net $name"
  }
  dict set touched [$net getName] 1
}
close $file
hold_as_special $touched

set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER) -clock $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -guide_file $::env(ECO_WORK)/route.guide -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_WORK)/route_drc.rpt -or_seed 42 -no_timing -verbose 1
check_antennas -report_file $::env(ECO_WORK)/antennas.log
drop_held
write_def $::env(ROUTED_DEF)
