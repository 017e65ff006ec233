include = ["signoff/mtr_link.limits.toml", "signoff/mtr_link.common.toml"]
name = "mtr_link_eco"
design = "designs/mtr_link_eco.json"

[vars]
# Changed nets of the metal-only change, one a line in build/mtr_link_eco/eco_nets.txt. The plan
# estimates about 25. The value stands until the change is built and must then be its own count.
eco_changed_nets = "28"

[files]
synth = "build/mtr_link_eco/synth.v"
def = "build/mtr_link_eco/final.def"
gds = "build/mtr_link_eco/final.gds"

# The change is made on release 1.2's routed partition in M1 to M4 and the vias between them.
# Every other layer is held, V4 too, because a via onto M5 would change that mask.
[frozen]
start = "build/mtr_link/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted_over_listed"
value = "nets_rerouted - $eco_changed_nets"
max = 0
