set sdc_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set sdc_dir $::env(CONSTRAINTS_DIR)
}

# clocks
source $sdc_dir/clocks.tcl
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# Shift: the OCC muxes and the cfg mux pass clk_scan to every flop.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free here and is timed as a scan input, so its arrival at every scan flop and
# clock gate is bounded. The OCC's first capture pulse comes later than that bound.

# The fast clocks are held, since they reach only the OCC flops in shift. These flops are timed
# in func and capture.
set_case_analysis 0 [get_ports {clk_core clk_smp}]

source $sdc_dir/ports.tcl

source $sdc_dir/scan.tcl

set held_inputs {}
set held_outputs [concat $axi_outputs $report_outputs]
source $sdc_dir/test_ports.tcl

# functional inputs
# They reach only D pins of scan flops and GATE pins of clock gates, whose SCE is 1 while scan_en
# is 1, so nothing they set up is captured in shift. The exception report proves this for every
# endpoint. They keep a nominal clock, so that they stay synchronous inputs of the mode.
set functional_inputs [concat $sample_inputs $axi_inputs [get_ports rpt_ready]]
set_input_delay 0.0 -clock clk_scan $functional_inputs
set_false_path -from $functional_inputs

source $sdc_dir/asynchronous.tcl
