include = "signoff/fhc_slice.limits.toml"
design = "design.json"

[files]
synth = "build/synth/fhc_slice.v"
def = "build/final/fhc_slice.def"
gds = "build/final/fhc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/fhc_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fhc_slice.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
