include = ["signoff/p2l_engine_a1.limits.toml", "signoff/p2l_engine_common.toml"]

# Revision A1: the APB slice and bench with the patches under eco/, applied to copies in the
# build by make a1-sources
design = "design_a1.json"

# Metal revision of the ECO layout, made by the A1 stage (flow/a1.tcl) on its routed database
[files]
synth = "build/a1/synth/p2l_engine.v"
def = "build/a1/a1.def"
gds = "build/a1/a1.gds"

# CORNERS
# The ECO level's corners, with the update's extraction rules written by flow/kit_update.py
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit/rcx_patterns.rules"

# FROZEN DATABASE
[frozen]
start = "build/eco/eco.def"
