include = ["signoff/cayenne_eco1.limits.toml", "signoff/cayenne.feeds.toml", "signoff/cayenne.common.toml",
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
