include = ["signoff/p2l_engine.limits.toml", "signoff/p2l_engine_common.toml"]

# Revision A0. The design file and the constant apb_pslverr stand in each level's own file,
# since included files cannot override one another
design = "design.json"

[files]
synth = "build/synth/p2l_engine.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[[allow]]
what = "constant_output"
names = ["apb_pslverr"]
reason = "revision A0's APB slice never signals an error"
