include = ["signoff/acq_top.limits.toml", "signoff/acq_top.design.toml", "signoff/acq_top.base.toml"]
name = "acq_top-eco-$change"

# A metal-only change of the released top (flow/eco.mk), named with -D change=NAME
[vars]
change = "top_trial"

[files]
synth = "build/eco/$change/synth/acq_top.v"
def = "build/acq_top/flow/results/ihp-sg13g2/acq_top/eco_$change/6_final.def"
gds = "build/acq_top/flow/results/ihp-sg13g2/acq_top/eco_$change/6_final.gds"

# FROZEN
# The change may touch metal and vias alone. TopMetal2 carries only the supply grid, so its
# wires and the vias under it stay too.
[frozen]
start = "build/acq_top/flow/results/ihp-sg13g2/acq_top/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal2", "TopVia2"]
reason = "a change after the base masks may alter the signal metal and vias only"

# TARGETS OF THE CHANGE
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
