include = "signoff/mtr_link.limits.toml"
design = "designs/mtr_link.json"

[files]
synth = "build/mtr_link/synth.v"
def = "build/mtr_link/place.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mtr_link/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_link/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mtr_link/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mtr_link/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by placement in the layout"
