include = ["signoff/cayenne_eco2.limits.toml", "signoff/cayenne.feeds.toml", "signoff/cayenne.common.toml", "signoff/cayenne.modes.toml",
           "signoff/cayenne_eco2.frozen.toml"]
design = "build/eco1/src/design.json"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
build = "build/eco2"

# the function is release 1.1's, so the netlist is that of the first ECO
[files]
synth = "build/eco1/synth/cayenne.v"
def = "$build/final/cayenne.def"
gds = "$build/final/cayenne.gds"

# 73 spare groups of 12 spares, each spare with its own tie cell: 1,752 cells, and room for a few
# antenna diodes on the tie nets. Decap and fill cells have no signal pins and are not counted.
[[goal]]
figure = "cells_added"
max = 1800

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 876 tie nets, and released nets beside them that the router takes up and routes again
[[goal]]
figure = "nets_rerouted"
max = 1300
