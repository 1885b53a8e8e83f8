include = ["signoff/acq_tile.limits.toml", "signoff/acq_tile.design.toml"]
name = "acq_tile-eco-$change"

# A metal-only change of the released tile (flow/eco.mk), named with -D change=NAME
[vars]
change = "tile_trial"

[files]
synth = "build/eco/$change/synth/acq_tile.v"
def = "build/acq_tile/flow/results/ihp-sg13g2/acq_tile/eco_$change/6_final.def"
gds = "build/acq_tile/flow/results/ihp-sg13g2/acq_tile/eco_$change/6_final.gds"

# FROZEN
# The change may touch metal and vias alone. TopMetal1 carries only the supply grid and the
# supply pins, so its wires and vias stay too.
[frozen]
start = "build/acq_tile/flow/results/ihp-sg13g2/acq_tile/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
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
