# asynchronous inputs
# The resets are asynchronous to every clock. Their paths, into the synchronizers in func and
# past the test bypass into every flop in the test modes, get the crossing bound, and hold is
# cut. Outside shift, scan_in reaches the chain heads of every domain and is bounded the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
