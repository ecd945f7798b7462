# scan interface
set scan_clock [at_mean_arrival clk_scan]
set_input_delay {*}$scan_clock -max 16.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$scan_clock -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
