# ports that a mode does not use
# The tester holds these inputs and does not strobe these outputs in this mode, and another
# mode times them. A nominal delay makes them ports of the mode, and their paths are cut.
if {[llength $held_inputs]} {
    set_input_delay 0.0 -clock $held_clock $held_inputs
    set_false_path -from $held_inputs
}
set_output_delay 0.0 -clock $held_clock $held_outputs
set_false_path -to $held_outputs
