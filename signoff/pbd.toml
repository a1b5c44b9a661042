include = "signoff/pbd.limits.toml"
design = "design.json"

[files]
synth = "build/pbd/synth/pbd.v"
def = "build/pbd/final/pbd.def"
gds = "build/pbd/final/pbd.gds"

[[mode]]
name = "func"
sdc = ["constraints/pbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pbd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"
