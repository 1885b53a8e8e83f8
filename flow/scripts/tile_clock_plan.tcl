# SRAM CLOCK ADVANCE BEFORE THE TREE
# The clock-tree step clocks each SRAM SRAM_CLOCK_ADVANCE ahead of the flops. Until the tree is
# built the SRAM clock pins take that advance as their latency, so that placement repair times
# the SRAM paths as they will be built. It is set in this session alone, never in the
# constraints: a latency on a pin stays in force after the clock is propagated, and the
# constraints that the flow writes for the later stages would carry it.
set_clock_latency [expr { -$::env(SRAM_CLOCK_ADVANCE) }] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
