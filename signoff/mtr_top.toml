include = "signoff/mtr_top.limits.toml"
design = "designs/mtr_top.json"
patience = 3

[files]
synth = "build/mtr_top/synth.v"
def = "build/mtr_top/place.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "mtr_link"
lef = "build/mtr_link/views/mtr_link.lef"
gds = "build/mtr_link/views/mtr_link.gds"
lib = { slow = "build/mtr_link/views/mtr_link_SS.lib", typical = "build/mtr_link/views/mtr_link_TT.lib", fast = "build/mtr_link/views/mtr_link_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mtr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mtr_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mtr_top/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "link_scan_in*", "link_scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by placement in the layout"

# scan ports: quiet at speed, budgeted like any 100 MHz port in shift and capture
[[timing.port]]
name = ["scan_in*", "link_scan_in*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out*", "link_scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_in*", "link_scan_in*", "core_rst_n", "cfg_rst_n"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*", "link_scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from core_clk to cfg_clk; it feeds only a scan input"
