ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build
SCRIPTS := $(ROOT)/flow/scripts
TILE_ABSTRACT := $(BUILD)/acq_tile/abstract

export DESIGN_NAME = acq_top
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(BUILD)/platform/ihp-sg13g2
export WORK_HOME = $(BUILD)/acq_top/flow
export SYNTH_NETLIST_FILES = $(BUILD)/acq_top/synth/acq_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(ROOT)/constraints/acq_top.sdc
export FLOW_SDC = $(SDC_FILE)
# A copy of the SDC in the results folder finds the clock periods here.
export DESIGN_FILE = $(ROOT)/designs/acq_top.json

# MACROS
# The tile comes as its abstract, one timing view a corner and its GDS, from the tile's own
# flow. The flow needs no typical view with both corners named.
SRAM = RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(TILE_ABSTRACT)/acq_tile.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds $(BUILD)/acq_tile/flow/results/ihp-sg13g2/acq_tile/base/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_ABSTRACT)/acq_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_ABSTRACT)/acq_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# FLOORPLAN
# Two tile heights, a 39.90 um channel and margins of 20.20 and 20.02 um give 1730.64 um, and
# the 2:1 outline 3461.28 um. The column between the tile pairs is 1111.20 um wide. Core of
# 7199 sites by 452 rows.
export DIE_AREA = 0 0 3461.28 1730.64
export CORE_AREA = 2.88 11.34 3458.40 1719.90
export TILE_MARGIN = 20
export TILE_CHANNEL = 40
export TILE_HALO = 2
export SRAM_HALO = 20
# The placer keeps cells TILE_HALO off every macro, so that the channels and margins keep their
# rows. Blockages keep the SRAMs' wider halo.
export MACRO_PLACE_HALO = $(TILE_HALO) $(TILE_HALO)
export MACRO_PLACEMENT_TCL = $(SCRIPTS)/top_macros.tcl
export TAPCELL_TCL = $(SCRIPTS)/top_rows.tcl
export PDN_TCL = $(SCRIPTS)/top_pdn.tcl
export POST_FLOORPLAN_TCL = $(SCRIPTS)/scan_swap.tcl
include $(ROOT)/flow/tie_cells.mk
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# PLACE
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = $(SCRIPTS)/top_pins.tcl
# SPARE CELLS
# One group within 300 um of every logic cell and of the way from each port to its load, about
# 1.9% of the cell area, with spare flops on clk and hclk in proportion to their flops (Spare
# cells). The groups on the ways of the ports took the share to 2.03%, so the top's groups
# hold one delay cell.
export SPARE_PITCH = 300
export SPARE_CELLS = sg13g2_inv_1:2 sg13g2_buf_2:1 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a22oi_1:1 sg13g2_o21ai_1:1 \
                     sg13g2_mux2_1:1 sg13g2_xnor2_1:1 sg13g2_dlygate4sd3_1:1 sg13g2_antennanp:2
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_CLOCKS = clk hclk
export POST_GLOBAL_PLACE_TCL = $(SCRIPTS)/top_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SCRIPTS)/top_place_repair.tcl
# Power recovery at placement takes 1.1% of the cell area. At global route it took 0.9%
# of the area and 0.4% of power, and is left out there (run power-1).
export POWER_RECOVERY = placement
# Placement is timed with the clock tree's arrivals as routed, the tile clock pins at 1.59 ns
# (Clock tree in the specification), and the top's registers and SRAMs after the tile's
# insertion and SRAM lead of the clock-tree settings.
export CLOCK_PLAN_TILE_PIN = 1.59
export TNS_END_PERCENT = 100

# CLOCK TREE, ROUTING AND FINISH
# Their settings have a file of their own, so that a change there redoes only those stages.
include $(ROOT)/flow/acq_top/backend.mk
