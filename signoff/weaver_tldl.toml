# Sign-off configuration of weaver_tldl, the flat block, at the released 1.35 GHz core clock.
# What both speed grades share (macros, scan, crossings, scan ports) is in weaver_tldl.common.toml.

# The chip feeds the supplies at its bumps: their feed points on the M9 straps
# are generated from the layout (make bumps)
include = [
  "signoff/weaver_tldl.limits.toml",
  "signoff/weaver_tldl.bumps.toml",
  "signoff/weaver_tldl.common.toml",
]
design = "design.json"
patience = 3

# The layout folder; a copy of a finished layout can be judged with -D layout=FOLDER
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/weaver_tldl.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

