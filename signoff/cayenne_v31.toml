include = ["signoff/cayenne_v31.limits.toml", "signoff/cayenne.feeds.toml", "signoff/cayenne.common.toml",
           "signoff/cayenne_v3.modes.toml"]
design = "build/v31/src/design.json"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
build = "build/v31"

[files]
synth = "$build/synth/cayenne.v"
def = "$build/final/cayenne.def"
gds = "$build/final/cayenne.gds"

# Release 3.1 replaces release 3.0 in the chip: the outline and the pins, their names, places,
# layers and order are those of release 3.0.
[frozen]
start = "build/v3/final/cayenne.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 replaces release 3.0 in the chip, so only the outline and the pins are held"
