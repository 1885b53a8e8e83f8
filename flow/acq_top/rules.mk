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
TOP_SCRIPTS = $(foreach step,macros rows pdn pins global_place scan_stitch reset_branch clock_plan place_repair,flow/scripts/top_$(step).tcl) \
              flow/scripts/scan_swap.tcl flow/scripts/spare_cells.tcl flow/scripts/tie_groups.tcl flow/scripts/recover_power.tcl \
              flow/scripts/place_checks.tcl flow/scripts/place_reports.tcl flow/rc/stage_margin.tcl flow/tie_cells.mk
TILE_VIEWS = $(BUILD)/acq_tile/abstract
TILE_LEF = $(TILE_VIEWS)/acq_tile.lef

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-route top-final top-signoff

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
	$(call stamp,$< $(TOP_SDC) $(TOP_CONFIG) $(TOP_SCRIPTS) $(TILE_LEF) $(TILE_VIEWS)/acq_tile_*.lib $(TILE_VIEWS)/clock_insertion.txt $(PLATFORM_DIR)/SHA256SUMS,$(TOOL_VERSIONS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/flow.sha256
	rm -rf $(TOP)/flow
	$(TOP_FLOW) floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) 3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) place

# TOP FLOOR-PLAN CHECKS
# The outline, channels and fill runs at global placement. The fault restores release 2.0's two
# separate halo blockages of the sample SRAMs, whose one-site slot the check must find.
TOP_FLOORPLAN_FAULT = tests/faults/floorplan_sram_slot.tcl
.PHONY: top-check top-check-fault

top-check: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) vars > /dev/null
	DB=$< FLOW_VARS=$(TOP)/flow/objects/ihp-sg13g2/acq_top/base/vars.tcl \
	$(PNR) scripts/check_floorplan.tcl

top-check-fault: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) vars > /dev/null
	DB=$< FLOW_VARS=$(TOP)/flow/objects/ihp-sg13g2/acq_top/base/vars.tcl FAULT=$(TOP_FLOORPLAN_FAULT) \
	  $(PNR) scripts/check_floorplan.tcl > $(TOP)/check_fault.log 2>&1 || true
	grep -E "^fault:|^FAIL" $(TOP)/check_fault.log
	grep -q "^FAIL  no free run of one site.*(1730.40, " $(TOP)/check_fault.log
	grep -q "floor-plan checks failed" $(TOP)/check_fault.log

# TOP CLOCK TREE
# Each later stage has a content stamp of its own, so that a change to its settings or scripts
# redoes that stage and those after it, never the placement. The stamps lie in the flow's
# folder, which a new floor plan empties, so that every stage is then redone.
TOP_BACKEND = flow/acq_top/backend.mk
SIGNOFF_RUN ?= 1
TOP_LOGS = $(TOP)/flow/logs/ihp-sg13g2/acq_top/base

top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP)/flow/cts.sha256: $(TOP_RESULTS)/3_place.odb FORCE
	$(call stamp,$< $(TOP_BACKEND) flow/scripts/top_clock_trunk.tcl flow/scripts/top_cts.tcl flow/scripts/top_shift_hold.tcl \
	  flow/rc/stage_margin.tcl,true)

$(TOP_RESULTS)/4_cts.odb: $(TOP)/flow/cts.sha256
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) do-cts
	rm -f $@
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) run RUN_SCRIPT=$(abspath flow/scripts/top_shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold > /dev/null
	grep -E 'FLW-097|Error' $(TOP_LOGS)/4_2_shift_hold.log
	test -f $@
	cat $(TOP)/flow/reports/ihp-sg13g2/acq_top/base/4_clock.rpt

# TOP ROUTING
# Diodes at the tiles, global route with its repairs, antenna repair, detailed route and fill
# cells.
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP)/flow/route.sha256: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call stamp,$< flow/scripts/top_global_route.tcl flow/scripts/top_antennas.tcl flow/scripts/recover_power.tcl \
	  flow/rc/stage_margin.tcl $(ROUTER_SETTINGS_TCL),echo corners $(GLOBAL_ROUTE_CORNERS))

$(TOP_RESULTS)/5_route.odb: $(TOP)/flow/route.sha256
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) do-5_1_grt CORNERS="$(GLOBAL_ROUTE_CORNERS)"
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# TOP ECO, FINAL DATABASE AND GDS
# The ECO stage takes the place of the flow's metal fill step and writes 6_1_fill.odb. The
# flow runs it without passing on its status, hence the test for its database. It
# reads parasitics that a session of their own extracted, because extraction drops the
# router's patches from the database in hand. The GDS takes the tiles from the tile's GDS.
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP)/flow/final.sha256: $(TOP_RESULTS)/5_route.odb FORCE
	$(call stamp,$< flow/scripts/top_extract.tcl flow/scripts/top_eco.tcl $(BUILD)/acq_tile/flow/results/ihp-sg13g2/acq_tile/base/6_final.gds,echo $(RC_SLOW_SCALE) $(RC_FAST_SCALE))

$(TOP_RESULTS)/6_final.gds: $(TOP)/flow/final.sha256
	DB=$(TOP_RESULTS)/5_route.odb SPEF=$(TOP_RESULTS)/5_route.spef RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(PNR) flow/scripts/top_extract.tcl > $(TOP_LOGS)/5_4_extract.log 2>&1
	$(call scale_spef,$(TOP_RESULTS)/5_route.spef,$(RC_SLOW_SCALE),$(TOP_RESULTS)/5_route_slow.spef)
	$(call scale_spef,$(TOP_RESULTS)/5_route.spef,$(RC_FAST_SCALE),$(TOP_RESULTS)/5_route_fast.spef)
	rm -f $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) run RUN_SCRIPT=$(abspath flow/scripts/top_eco.tcl) RUN_LOG_NAME_STEM=6_1_eco \
	  ROUTED_SPEF_SLOW=$(abspath $(TOP_RESULTS)/5_route_slow.spef) ROUTED_SPEF_FAST=$(abspath $(TOP_RESULTS)/5_route_fast.spef) > /dev/null
	grep -E 'FLW-096|Error' $(TOP_LOGS)/6_1_eco.log
	test -f $(TOP_RESULTS)/6_1_fill.odb
	$(TOP_FLOW) $(TOP_KEEP_NETLIST) do-6_final.sdc do-6_report do-gds

# TOP SIGN-OFF
# A whole run into a folder of its own: make top-signoff SIGNOFF_RUN=N.
top-signoff: $(BUILD)/signoff/acq_top-full-$(SIGNOFF_RUN)/report.json

$(TOP)/flow/signoff.sha256: $(TOP_RESULTS)/6_final.gds FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(TOP)/synth/acq_top.v $(TILE_VIEWS)/acq_tile*.lib \
	  $(TILE_LEF) signoff/acq_top.toml signoff/acq_top.design.toml signoff/acq_top.base.toml signoff/acq_top.limits.toml designs/acq_top.json $(TOP_SDC) $(RTL_FILES),true)

$(BUILD)/signoff/acq_top-full-$(SIGNOFF_RUN)/report.json: $(TOP)/flow/signoff.sha256
	signoff run signoff/acq_top.toml -j $(NUM_CORES) --out $(@D)

# TOP DRC WITH THE EXTRA RULES
# The top's sign-off reads the main rules only (signoff/acq_top.design.toml). This run takes the same
# layout through the kit's extra rules as well, with five times the patience.
TOP_DRC_EXTRA = $(BUILD)/signoff/acq_top-drc-extra
.PHONY: top-drc-extra

top-drc-extra: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(TOP_DRC_EXTRA)-config
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = \([0-9]*\)$$/patience = 15/' \
	  signoff/acq_top.design.toml > $(TOP_DRC_EXTRA)-config/acq_top.design.toml
	sed 's|"signoff/acq_top.design.toml"|"$(TOP_DRC_EXTRA)-config/acq_top.design.toml"|' signoff/acq_top.toml \
	  > $(TOP_DRC_EXTRA)-config/acq_top.toml
	grep -q '^extra_rules = true' $(TOP_DRC_EXTRA)-config/acq_top.design.toml
	grep -q '^patience = 15' $(TOP_DRC_EXTRA)-config/acq_top.design.toml
	grep -q 'drc-extra-config/acq_top.design.toml' $(TOP_DRC_EXTRA)-config/acq_top.toml
	signoff run $(TOP_DRC_EXTRA)-config/acq_top.toml --only drc -j $(NUM_CORES) --out $(TOP_DRC_EXTRA)
