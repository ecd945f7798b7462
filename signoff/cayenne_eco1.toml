include = ["signoff/cayenne_eco1.limits.toml", "signoff/cayenne.feeds.toml", "signoff/cayenne.common.toml", "signoff/cayenne.modes.toml",
           "signoff/cayenne_eco1.frozen.toml"]
design = "build/eco1/src/design.json"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
build = "build/eco1"

[files]
synth = "$build/synth/cayenne.v"
def = "$build/final/cayenne.def"
gds = "$build/final/cayenne.gds"

# The patch copies 1,016 gates and 36 flops from the patched netlist and sweeps 618
# gates of the old read-data cones. Buffering its nets adds about 250 cells, and
# no released cell may move.
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_removed"
max = 650

[[goal]]
figure = "cells_moved"
max = 0

# the patch's own nets and the released nets that gained or lost a pin
[[goal]]
figure = "nets_rerouted"
max = 3700
