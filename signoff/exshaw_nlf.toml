include = "signoff/exshaw_nlf.limits.toml"
design = "design.json"

[files]
synth = "build/exshaw_nlf/1_synth.v"
odb = "build/exshaw_nlf/6_final.odb"
gds = "build/exshaw_nlf/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/exshaw_nlf.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/exshaw_nlf.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv", "models/fakeram_model.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv", "models/fakeram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv", "models/fakeram_model.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and scan_out is tied low in the RTL"
