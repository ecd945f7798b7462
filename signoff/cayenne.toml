include = ["signoff/cayenne.limits.toml", "signoff/cayenne.feeds.toml", "signoff/cayenne.common.toml", "signoff/cayenne.modes.toml"]
design = "design.json"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_cfg", "clk_core"]]

# another layout is judged with -D build=FOLDER
[vars]
build = "build/cayenne"

[files]
synth = "$build/synth/cayenne.v"
def = "$build/final/cayenne.def"
gds = "$build/final/cayenne.gds"
