include = "signoff/kettledrum.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kettledrum/synth/kettledrum.v"
def = "build/kettledrum/final/kettledrum.def"
gds = "build/kettledrum/final/kettledrum.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"
