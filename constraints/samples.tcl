# sample interface
set sample_clock [at_mean_arrival clk_smp]
set_input_delay {*}$sample_clock -max 3.7 $sample_inputs
set_input_delay {*}$sample_clock -min 0.5 $sample_inputs
