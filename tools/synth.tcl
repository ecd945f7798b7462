# gatesyn tools/synth.tcl TOP NETLIST SDC FILELIST KERNEL_TAPS THREADS REPORT_DIR
lassign $argv top netlist sdc file_list taps threads report_dir

set platform $::env(PLATFORM_DIR)
set sram_root $::env(SRAM_DIR)
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count $threads

# libraries, macros last because the first sets the units
set libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach sram $srams {
  lappend libs $sram_root/lib/${sram}_slow_1p08V_125C.lib
}
read_liberty {*}$libs
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_root/lef/$sram.lef
}

# the layout flow keeps these for clock gating and hold repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers stay as written so that the sign-off rtl check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if { $line ne "" && ![string match #* $line] } { lappend sources $line }
}
close $list
# a netlist from the clock gate pass has its parameters applied already
set parameters [expr { $taps eq "-" ? {} : [list -parameter KERNEL_TAPS=$taps] }]
read_rtl -top $top {*}$parameters -ignore_assertions {*}$sources
# a speed grade's mode file reads the shared constraints from the folder above its own
if { [info exists ::env(CONSTRAINTS_DIR)] } {
  read_sdc -read_dir $::env(CONSTRAINTS_DIR) $sdc
} else {
  read_sdc $sdc
}

# stages guide the equivalence check and leave the netlist as it is
file delete -force $report_dir/stages
synthesize -stages $report_dir/stages

file mkdir $report_dir
report_results
set out [open $report_dir/cells.txt w]
puts $out [report_cell_usage -flat]
close $out
report_design_area
write_netlist -flat $netlist
