# CLOCK PLAN ARRIVALS BEFORE THE TREE
# With ideal clocks every register and every tile clock pin would share one edge, and paths
# into the tiles would read about 1.3 ns better than once the tree is built. Until then each
# sink takes its planned arrival from the clock tree plan: the tile clock pins at the end of
# the trunk and branches, the top's registers at the tile registers' arrival, and the sample
# SRAMs ahead of them. The tile's own insertion is inside its timing view.
set tile_pin_arrival $::env(CLOCK_PLAN_TILE_PIN)
set register_arrival [expr { $tile_pin_arrival + $::env(TILE_CLOCK_INSERTION) }]
set sram_arrival [expr { $register_arrival - $::env(CLOCK_SRAM_LEAD) }]

set_clock_latency $register_arrival [get_clocks clk]
set_clock_latency $tile_pin_arrival [get_pins -of_objects [get_cells -filter "ref_name == acq_tile" *] -filter "name == clk"]
set_clock_latency $sram_arrival [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" -hierarchical *] -filter "name == A_CLK"]
utl::info FLW 985 [format "Clock plan: tile clock pins %.2f ns, registers %.2f ns, SRAMs %.2f ns" \
  $tile_pin_arrival $register_arrival $sram_arrival]
