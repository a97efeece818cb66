# Sign-off configuration of the flat tile
include = "signoff/pinto_gas.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pinto_gas.v"
def = "build/flow/final.def"
gds = "build/flow/pinto_gas.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement, so the RTL ties scan_out low and reads no scan_in"
