include = ["signoff/acq_top.limits.toml", "signoff/acq_top.design.toml"]
name = "acq_top-bus_error"

# RELEASE 1.4
# The released top with the metal-only change eco/top_bus_error, which gives the AHB slave its
# ERROR response. Its design names the patched copies of the RTL, bench, model and specification
# that make eco-sources ECO_DIR=eco/top_bus_error writes.
design = "designs/acq_top_bus_error.json"

[files]
synth = "build/eco/top_bus_error/synth/acq_top.v"
def = "build/acq_top/flow/results/ihp-sg13g2/acq_top/eco_top_bus_error/6_final.def"
gds = "build/acq_top/flow/results/ihp-sg13g2/acq_top/eco_top_bus_error/6_final.gds"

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

# FAULTS OF THE NEW LOGIC
# Each is planted in the patched copy of the slave, which the change's design simulates. The
# patches name the copy's own paths, since patch does not follow the build link.
[[fault]]
name = "bus_error_hresp_low"
build = "sh tests/faults/plant_bus_error.sh bus_error_hresp_low"
fails = "bench"

[[fault]]
name = "bus_error_ready_first"
build = "sh tests/faults/plant_bus_error.sh bus_error_ready_first"
fails = "bench"

[[fault]]
name = "bus_error_size_inverted"
build = "sh tests/faults/plant_bus_error.sh bus_error_size_inverted"
fails = "bench"

[[fault]]
name = "bus_error_second_reset"
build = "sh tests/faults/plant_bus_error.sh bus_error_second_reset"
fails = "bench"

[[fault]]
name = "bus_error_status_writable"
build = "sh tests/faults/plant_bus_error.sh bus_error_status_writable"
fails = "bench"
