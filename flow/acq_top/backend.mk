# CTS
# The trunk, the tile branches and the chain ahead of the local tree are built by script. The
# tree builder makes only the local trees of clk and hclk.
export PRE_CTS_TCL = $(SCRIPTS)/top_clock_trunk.tcl
export CTS_ARGS = -clk_nets {clock_top hclk} -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -max_skew 0.25
export POST_CTS_TCL = $(SCRIPTS)/top_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
export CLOCK_TRUNK_STEP = 300
export CLOCK_SRAM_LEAD = 0.6
# Tile clock pin to the tile's flops at the slow corner: their mean in the tile that the top
# holds, measured on its routed layout when its views are written.
export TILE_CLOCK_INSERTION = $(file < $(BUILD)/acq_tile/abstract/clock_insertion.txt)
# Hold in shift mode is repaired with a smaller margin, since every link of a chain is a
# register to register path with little skew.
export SHIFT_HOLD_MARGIN = 0.05

# ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/top_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/top_antennas.tcl

# ECO
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
