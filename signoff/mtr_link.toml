include = ["signoff/mtr_link.limits.toml", "signoff/mtr_link.common.toml"]
design = "designs/mtr_link.json"

[files]
synth = "build/mtr_link/synth.v"
def = "build/mtr_link/final.def"
gds = "build/mtr_link/final.gds"
