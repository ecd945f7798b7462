include = ["signoff/cayenne_v2.limits.toml", "signoff/cayenne.feeds.toml", "signoff/cayenne.common.toml", "signoff/cayenne.modes.toml"]
design = "build/v2/src/design.json"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_cfg", "clk_core"]]

[vars]
build = "build/v2"

[files]
synth = "$build/synth/cayenne.v"
def = "$build/final/cayenne.def"
gds = "$build/final/cayenne.gds"

# A new layout of release 1.3's function that the chip takes in its place: the outline and the
# pins, their names, places, layers and order are those of release 1.3.
[frozen]
start = "build/eco3/final/cayenne.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.3 in the chip, so only the outline and the pins are held"
