set sdc_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set sdc_dir $::env(CONSTRAINTS_DIR)
}

# clocks
source $sdc_dir/clocks.tcl
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp -period 8.138 [get_ports clk_smp]
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.245 [get_clocks clk_smp]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp clk_scan}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# Capture: the OCCs give two pulses of clk_core and clk_smp, and the cfg mux passes clk_scan to
# the clk_cfg flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.tcl

source $sdc_dir/samples.tcl

# ports that capture does not use
# scan_out keeps a nominal clock, against which its hold is timed. Its setup is bounded with the
# other ports.
set_output_delay 0.0 -clock clk_scan [get_ports {scan_out[*]}]
set held_inputs [concat $axi_inputs [get_ports {rpt_ready scan_in[*]}]]
set held_outputs [concat $axi_outputs $report_outputs [get_ports {scan_out[*]}]]
source $sdc_dir/test_ports.tcl

source $sdc_dir/asynchronous.tcl

# clock crossings
# clk_core and clk_smp are asynchronous. The clk_scan capture pulse comes at least ten fast
# cycles after scan_en falls, so paths between the clk_cfg flops and the OCC clocks get the
# same bound as a crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_scan}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_smp clk_scan}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks {clk_core clk_smp}]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_scan}]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_smp clk_scan}]
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks {clk_core clk_smp}]
