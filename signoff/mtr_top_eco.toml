include = ["signoff/mtr_top.limits.toml", "signoff/mtr_top.power.toml", "signoff/mtr_top.common.toml"]
name = "mtr_top_eco"
design = "designs/mtr_top_eco.json"

# The partition's power and its level verdict are taken from this run of the changed partition.
# Without the entry, sign-off would take any run under build/signoff whose inputs hold the same
# GDS, release 1.2's too while the two files are alike.
[vars]
link_report = "build/signoff/mtr_link_eco/report.json"

# The top's own layout is release 1.2's. Sign-off refuses to hold a file to itself, so make
# copies the final DEF into the top's folder of release 1.2.1 behind a comment line, and the
# frozen table holds the copy to release 1.2's file in every kind and on every layer. Only the
# partition inside the merged GDS changes.
[files]
synth = "build/mtr_top/synth.v"
def = "build/mtr_top_eco/final.def"
gds = "build/mtr_top_eco/final.gds"

[[macro]]
name = "mtr_link"
lef = "build/mtr_link_eco/views/mtr_link.lef"
gds = "build/mtr_link_eco/final.gds"
lib = { slow = "build/mtr_link_eco/views/mtr_link_SS.lib", typical = "build/mtr_link_eco/views/mtr_link_TT.lib", fast = "build/mtr_link_eco/views/mtr_link_FF.lib" }
report = "$link_report"

[frozen]
start = "build/mtr_top/final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
