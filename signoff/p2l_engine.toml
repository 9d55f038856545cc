include = ["signoff/p2l_engine.limits.toml", "signoff/p2l_engine_common.toml"]

design = "design.json"

[files]
synth = "build/synth/p2l_engine.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"
