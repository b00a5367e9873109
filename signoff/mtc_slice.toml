include = "signoff/mtc_slice.limits.toml"
design = "designs/mtc_slice.json"

[files]
synth = "build/mtc_slice/synth/mtc_slice.v"
def = "build/mtc_slice/final.def"
gds = "build/mtc_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mtc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtc_slice_shift.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after the floorplan"
