# ports that a mode does not use
# The tester holds these inputs and does not strobe these outputs in this mode, and another mode
# times them with their budgets. The inputs get no clock and join the asynchronous inputs, and
# the paths to the outputs get the same bound.
lappend asynchronous_inputs {*}$held_inputs
set_max_delay $crossing_bound -ignore_clock_latency -to $held_outputs
