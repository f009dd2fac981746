# Sign-off configuration of weaver_tldl_1500, the flat block's 1.5 GHz speed grade: the released
# netlist and outline with core_clk at 666.7 ps, built in its own folder (make signoff GRADE=1500).
# What both speed grades share (macros, scan, crossings, scan ports) is in weaver_tldl.common.toml.

# The chip feeds the supplies at its bumps: their feed points on the M9 straps
# are generated from the layout (make bumps)
include = [
  "signoff/weaver_tldl_1500.limits.toml",
  "signoff/weaver_tldl_1500.bumps.toml",
  "signoff/weaver_tldl.common.toml",
]
design = "design_1500.json"
patience = 3

# The layout folder; a copy of a finished layout can be judged with -D layout=FOLDER
[vars]
layout = "build/weaver_tldl_1500/pnr"

[files]
synth = "build/synth/weaver_tldl.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1500.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

