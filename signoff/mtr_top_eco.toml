include = ["signoff/mtr_top.limits.toml", "signoff/mtr_top.power.toml", "signoff/mtr_top.common.toml"]
name = "mtr_top_eco"
design = "designs/mtr_top_eco.json"

# The partition's power and its level verdict are taken from this run of the changed partition.
# Without the entry, sign-off would take any run under build/signoff whose inputs hold the same
# GDS, release 1.2's too while the two files are alike.
[vars]
link_report = "build/signoff/mtr_link_eco/report.json"

# The top's own layout is release 1.2's very file, and only the partition inside the GDS changes.
# Sign-off's frozen check refuses a start that is the judged layout itself, so the top has no
# [frozen] table. make check-eco-top-layout holds every cell of the merged GDS but the partition
# to release 1.2's instead.
[files]
synth = "build/mtr_top/synth.v"
def = "build/mtr_top/final.def"
gds = "build/mtr_top_eco/final.gds"

[[macro]]
name = "mtr_link"
lef = "build/mtr_link_eco/views/mtr_link.lef"
gds = "build/mtr_link_eco/final.gds"
lib = { slow = "build/mtr_link_eco/views/mtr_link_SS.lib", typical = "build/mtr_link_eco/views/mtr_link_TT.lib", fast = "build/mtr_link_eco/views/mtr_link_FF.lib" }
report = "$link_report"
