# Run alone (make -f flow/acq_top/rules.mk TARGET), these rules take the platform, the tools and
# the tile's abstract from the project's Makefile.
ifndef SYNTHESIS_TOOL
include Makefile
endif

TOP = $(BUILD)/acq_top
TOP_SDC = constraints/acq_top.sdc
TOP_CONFIG = flow/acq_top/config.mk
TOP_FLOW = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) SDC_FILE=$(abspath $(TOP_SDC))
TOP_RESULTS = $(TOP)/flow/results/ihp-sg13g2/acq_top/base
# Later steps keep the netlist that the flow took over, whatever the dates of the platform files.
TOP_KEEP_NETLIST = -o $(abspath $(TOP_RESULTS)/1_2_yosys.v) -o $(abspath $(TOP_RESULTS)/1_2_yosys.sdc)
TOP_SCRIPTS = $(wildcard flow/scripts/top_*.tcl) flow/scripts/scan_swap.tcl \
              flow/scripts/place_checks.tcl flow/scripts/place_reports.tcl
TILE_VIEWS = $(BUILD)/acq_tile/abstract
TILE_LEF = $(TILE_VIEWS)/acq_tile.lef

.PHONY: top-synth top-floorplan top-global-place top-place

# TOP SYNTHESIS
# The tile is a hardened macro here: its slow view names the cell, so its RTL is not built.
top-synth: $(TOP)/synth/acq_top.v

$(TOP)/synth.sha256: platform $(TILE_LEF) FORCE
	$(call stamp,$(RTL_FILES) $(TOP_SDC) tools/synth.tcl $(PLATFORM_DIR)/SHA256SUMS $(TILE_VIEWS)/acq_tile_slow.lib,$(TOOL_VERSIONS))

$(TOP)/synth/acq_top.v: export RTL_FILES := $(RTL_FILES)
$(TOP)/synth/acq_top.v: export SDC_FILE = $(TOP_SDC)
$(TOP)/synth/acq_top.v: export SYNTH_LIB_FILES = $(SLOW_LIBS) $(TILE_VIEWS)/acq_tile_slow.lib
$(TOP)/synth/acq_top.v: export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
$(TOP)/synth/acq_top.v: export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
$(TOP)/synth/acq_top.v: export ADDITIONAL_LEFS = $(MACRO_LEFS) $(TILE_LEF)
$(TOP)/synth/acq_top.v: export SYNTH_DONT_USE = $(file < $(PLATFORM_DIR)/dont_use.txt) sg13g2_sdfrbp*
$(TOP)/synth/acq_top.v: $(TOP)/synth.sha256
	$(call synthesize,acq_top,$(TOP)/synth)

# TOP FLOOR PLAN AND PLACEMENT
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb

top-place: $(TOP_RESULTS)/3_place.odb

$(TOP)/flow.sha256: $(TOP)/synth/acq_top.v FORCE
	$(call stamp,$< $(TOP_SDC) $(TOP_CONFIG) $(TOP_SCRIPTS) $(TILE_LEF) $(TILE_VIEWS)/acq_tile_*.lib $(PLATFORM_DIR)/SHA256SUMS,$(TOOL_VERSIONS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/flow.sha256
	rm -rf $(TOP)/flow
	$(TOP_FLOW) floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) 3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) place
