ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build
SCRIPTS := $(ROOT)/flow/scripts

export DESIGN_NAME = acq_tile
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(BUILD)/platform/ihp-sg13g2
export WORK_HOME = $(BUILD)/acq_tile/flow
export SYNTH_NETLIST_FILES = $(BUILD)/acq_tile/synth/acq_tile.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(ROOT)/constraints/acq_tile.sdc
export FLOW_SDC = $(SDC_FILE)
# A copy of the SDC in the results folder finds the clock periods here.
export DESIGN_FILE = $(ROOT)/designs/acq_tile.json
# Wire estimates from every stage take the per-layer values fitted to this tile's extraction.
export LAYER_PARASITICS_FILE = $(ROOT)/flow/rc/layer_rc.tcl

# MACROS
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
# Core of 2384 sites by 215 rows (1144.32 x 812.70 um), die 1.399:1.
export DIE_AREA = 0 0 1154.88 825.26
export CORE_AREA = 5.28 7.56 1149.60 820.26
export MACRO_HALO = 20
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(SCRIPTS)/rows.tcl
export PDN_TCL = $(SCRIPTS)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/tile_floorplan.tcl
include $(ROOT)/flow/tie_cells.mk
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACE
export SCAN_CHAINS = 4
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SCRIPTS)/tile_global_place_skip_io.tcl
# SPARE CELLS
# One group within 175 um of every logic cell, about 1.4% of the cell area (Spare cells).
export SPARE_PITCH = 175
export SPARE_CELLS = sg13g2_inv_1:2 sg13g2_buf_2:1 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a22oi_1:1 sg13g2_o21ai_1:1 \
                     sg13g2_mux2_1:1 sg13g2_xor2_1:1 sg13g2_dlygate4sd3_1:2 sg13g2_antennanp:2
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_CLOCKS = clk
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/tile_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/tile_place_repair.tcl
# The SRAMs are clocked this far ahead of the flops, in ns, which placement times and the
# clock-tree step builds. At 6.25 ns their read paths need 0.8 (runs grade-1 and grade-2).
export SRAM_CLOCK_ADVANCE = 0.8
export TNS_END_PERCENT = 100

# CTS
# The SRAMs' clock pins leave the net for the tree builder and join an early tap afterwards.
export PRE_CTS_TCL = $(SCRIPTS)/tile_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 0.1
export POST_CTS_TCL = $(SCRIPTS)/cts.tcl

# ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(SCRIPTS)/tile_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(SCRIPTS)/tile_antennas.tcl
# Power recovery gained under 1% at placement (0.23%) and at global route (0.45% of cell area,
# 0.56% of power), so the tile runs it at neither (run power-1).
export POWER_RECOVERY =

# ECO
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
