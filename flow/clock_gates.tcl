# yosys -c flow/clock_gates.tcl
# enable register banks to clock gates, ahead of synthesis
set platform $::env(PLATFORM_DIR)
set sram_root $::env(SRAM_DIR)
set bank_bits $::env(GATE_BANK_BITS)

yosys read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  yosys read_liberty -lib $sram_root/lib/${sram}_slow_1p08V_125C.lib
}

set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if { $line ne "" && ![string match #* $line] } { lappend sources $line }
}
close $list
yosys read_slang -top cayenne -G KERNEL_TAPS=$::env(KERNEL_TAPS) --ignore-assertions {*}$sources
yosys hierarchy -top cayenne
yosys proc
yosys flatten
yosys opt_clean

# enables out of the feedback multiplexers; synchronous resets stay in the logic
yosys opt_dff -nosdff
yosys opt_clean
yosys tee -o $::env(GATE_REPORT_DIR)/registers_before.txt stat -width

# Words narrower than a bank, the clock and reset controllers' counters among them, keep their
# multiplexers, and so do banks behind a unit clock gate, since the equivalence proof did not
# decide gates in series within its budget. The clock gate pass works on whole modules only, so
# these words lose their enables first.
yosys select -set gated_clocks t:sg13g2_*lgcp* {%x:+[GCLK]} t:sg13g2_*lgcp* %d
yosys select -set behind @gated_clocks {%x:+[CLK]} t:\$dffe t:\$adffe %u %i
yosys select -set plain t:\$dffe t:\$adffe %u r:WIDTH<$bank_bits %i @behind %u
yosys tee -o $::env(GATE_REPORT_DIR)/ungated.txt select -list @plain
yosys dffunmap -ce-only @plain
yosys clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE
yosys rename -enumerate -pattern clock_gate_% t:sg13g2_slgcp_1 n:\$auto* %i
yosys opt_clean
yosys tee -o $::env(GATE_REPORT_DIR)/registers_after.txt stat -width
yosys write_verilog -noattr $::env(GATED_RTL)
