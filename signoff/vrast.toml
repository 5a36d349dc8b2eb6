include = "signoff/vrast.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/vrast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrast_shift.sdc"]

[files]
synth = "build/synth/vrast.v"
def = "build/flow/results/asap7/vrast/base/6_final.def"
gds = "build/flow/results/asap7/vrast/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; scan_en selects them"
