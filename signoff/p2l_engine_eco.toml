include = ["signoff/p2l_engine_eco.limits.toml", "signoff/p2l_engine_common.toml"]

design = "design.json"

# The frozen design after the late kit update, taken by the ECO stage (flow/eco.tcl) on its
# routed database. Logic, outline, pins and macros are the frozen design's.
[files]
synth = "build/synth/p2l_engine.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"

# CORNERS
# The kit's Liberty with the updated extraction rules (wire capacitance +12% on M1 to M4 and
# +8% on M5 to M7), written by flow/kit_update.py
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
start = "build/layout/final.def"
keep = ["logic", "pins", "pin_order", "outline", "placement"]
reason = "the ECO only resizes and buffers; new and resized cells are legalized around cells held in place"
