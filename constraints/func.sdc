set sdc_dir [file dirname [info script]]
if {[info exists ::env(CONSTRAINTS_DIR)]} {
    set sdc_dir $::env(CONSTRAINTS_DIR)
}

# Sign-off names the mode in SIGNOFF_MODE. Without it this file serves the layout flow, which
# also times clk_scan and leaves test_mode and scan_en free, so that shift paths are repaired.
set layout_flow [expr {![info exists ::SIGNOFF_MODE] && ![info exists ::env(SIGNOFF_MODE)]}]

# clocks
source $sdc_dir/clocks.tcl
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp -period 8.138 [get_ports clk_smp]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.245 [get_clocks clk_smp]
set_clock_uncertainty -setup $cfg_setup_uncertainty [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_smp clk_cfg}]

if {$layout_flow} {
    create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
    set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]
    # clk_scan meets each functional clock only at a test mux, which passes one of them.
    set_clock_groups -logically_exclusive -group {clk_core clk_smp clk_cfg} -group clk_scan
    # The layout tool's extraction reads long wires at a fifth of sign-off's resistance, so timing
    # repair left X1 drivers on 100 to 160 fF at 1.0 to 1.4 ns slew, and a path through three of
    # them read 0.4 ns worse at sign-off. The flow repairs every net to 0.6 ns, not the library's 2.5.
    set_max_transition 0.6 [current_design]
    # Once the tree is built, the repairs hold the paths between clk_cfg and clk_core over the window
    # in which the chip may deliver clk_cfg. The tree stage reads the arrivals first, to delay the
    # clk_cfg tree to the level of clk_core.
    if { [info exists cfg_arrival_window] && [info exists ::clock_tree_built] } {
        set_clock_latency -source -early [expr { -[lindex $cfg_arrival_window 0] }] [get_clocks clk_cfg]
        set_clock_latency -source -late [lindex $cfg_arrival_window 1] [get_clocks clk_cfg]
    }
}

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# Functional mode: the test muxes pass the functional clocks and the OCC gates stay open.
if {!$layout_flow} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

source $sdc_dir/ports.tcl

# sample interface
source $sdc_dir/samples.tcl

# AXI interface
set axi_clock [at_mean_arrival clk_cfg]
set_input_delay {*}$axi_clock -max 7.3 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 7.3 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# report stream
set report_clock [at_mean_arrival clk_core]
set_input_delay {*}$report_clock -max 3.3 [get_ports rpt_ready]
set_input_delay {*}$report_clock -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$report_clock -max 2.9 $report_outputs
set_output_delay {*}$report_clock -min 0.0 $report_outputs

# scan interface
if {$layout_flow} {
    source $sdc_dir/scan.tcl
} else {
    # scan_out keeps a nominal clock, against which its hold is timed. Its setup is bounded with
    # the other ports that func does not use.
    set_output_delay 0.0 -clock clk_core [get_ports {scan_out[*]}]
    set held_inputs [get_ports {scan_in[*]}]
    set held_outputs [get_ports {scan_out[*]}]
    source $sdc_dir/test_ports.tcl
}

source $sdc_dir/asynchronous.tcl

# clk_smp crossings
# clk_smp is asynchronous to clk_core and clk_cfg. Every path between them ends in a synchronizer
# or in data that a synchronized pointer or enable qualifies, so it is bounded, not timed.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_cfg}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks {clk_core clk_cfg}]
set_false_path -hold -from [get_clocks {clk_core clk_cfg}] -to [get_clocks clk_smp]
