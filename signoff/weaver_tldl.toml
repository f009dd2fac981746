# Sign-off configuration of weaver_tldl, the flat block

include = "signoff/weaver_tldl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/weaver_tldl.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views, with behavioural models of our own, since the
# shipped register-file models have other ports and the RAM model ORs writes
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
