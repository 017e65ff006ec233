include = ["signoff/mtr_top.limits.toml", "signoff/mtr_top.power.toml", "signoff/mtr_top.common.toml"]
design = "designs/mtr_top.json"

[files]
synth = "build/mtr_top/synth.v"
def = "build/mtr_top/final.def"
gds = "build/mtr_top/final.gds"

[[macro]]
name = "mtr_link"
lef = "build/mtr_link/views/mtr_link.lef"
gds = "build/mtr_link/final.gds"
lib = { slow = "build/mtr_link/views/mtr_link_SS.lib", typical = "build/mtr_link/views/mtr_link_TT.lib", fast = "build/mtr_link/views/mtr_link_FF.lib" }
