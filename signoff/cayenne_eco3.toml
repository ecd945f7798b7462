include = ["signoff/cayenne_eco3.limits.toml", "signoff/cayenne.feeds.toml", "signoff/cayenne.common.toml", "signoff/cayenne.modes.toml"]
design = "build/eco3/src/design.json"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
build = "build/eco3"

# the function is release 1.3's: the netlist is the patched RTL's, synthesized for the proof only
[files]
synth = "build/eco3/synth/cayenne.v"
def = "$build/final/cayenne.def"
gds = "$build/final/cayenne.gds"

# The spare flops that took RESULT bit 9 of the core and its first clk_cfg stage carry no unit's
# name, so the capture entry of u_core.* to u_cfg.* names them.
[[crossing]]
scheme = "other"
from = ["spare_g26_sdfrbpq_1_0"]
to = ["spare_g22_sdfrbpq_1_0"]
modes = ["capture"]
reason = "the clk_cfg flops take their clk_scan pulse after the OCC pulses have ended, so what they capture from the OCC domains is steady"

# Release 1.2's final layout is the start: only the metal of the patch may change.
[frozen]
start = "build/eco2/final/cayenne.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["Metal5", "Via4", "TopVia1", "TopMetal1"]
reason = "the five spare flops that take a function join clock leaf nets, which clock_tree counts as new sinks"
except = ["spare_g16_sdfrbpq_1_0", "spare_g17_sdfrbpq_1_0", "spare_g22_sdfrbpq_1_0", "spare_g26_sdfrbpq_1_0",
          "spare_g41_sdfrbpq_1_0"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 52 nets of the connection list and the 20 tie nets that the used spares leave
[[goal]]
figure = "nets_rerouted"
max = 72
