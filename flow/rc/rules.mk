RC = $(BUILD)/rc
RC_THREADS = 2
RC_PNR = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(RC_THREADS)
RC_EXTRACT = openroad -exit -no_init -no_splash -threads $(RC_THREADS)
RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
RC_TABLE ?= flow/rc/layer_rc.tcl
RC_FAULT = tests/faults/rc_table.tcl

# Sign-off times its slow and fast corners on the nominal extraction with the capacitance 12%
# up and down, and so do the table and the comparison.
RC_SLOW_SCALE = 1.12
RC_FAST_SCALE = 0.88

# $(1) nominal SPEF, $(2) capacitance scale, $(3) the scaled copy
define scale_spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(2) PF/' $(1) > $(3)
	grep -q '^\*C_UNIT $(2) PF' $(3)
endef

# LEVEL
# The table is fitted on the tile. Comparison and margins serve either level (RC_LEVEL=top).
RC_LEVEL ?= tile
ifeq ($(RC_LEVEL),top)
RC_SOURCE ?= $(TOP_RESULTS)
RC_SDC = $(TOP_SDC)
RC_LIBS = $(SLOW_LIBS) $(TILE_VIEWS)/acq_tile_slow.lib
RC_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) $(TILE_LEF)
RC_TOP_LAYER = TopMetal1
RC_FLOW_VARS = $(TOP)/flow/objects/ihp-sg13g2/acq_top/base/vars.tcl
RC_CLOCK_PLAN = FLOW_VARS=$(RC_FLOW_VARS) CLOCK_PLAN_TCL=flow/scripts/top_clock_plan.tcl
else
RC_SOURCE ?= $(TILE_RESULTS)
RC_SDC = $(TILE_SDC)
RC_LIBS = $(SLOW_LIBS)
RC_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
RC_TOP_LAYER = Metal5
RC_FLOW_VARS = $(TILE)/flow/objects/ihp-sg13g2/acq_tile/base/vars.tcl
RC_CLOCK_PLAN = FLOW_VARS=$(RC_FLOW_VARS) CLOCK_PLAN_TCL=flow/scripts/tile_clock_plan.tcl
endif
RC_OUT = $(RC)/$(RC_LEVEL)

# The level is timed at the slow corner in func mode, on its own routing layers.
RC_TIMING = PNR="$(RC_PNR)" LIB_FILES="$(RC_LIBS)" SDC=$(RC_SDC) \
  ROUTE_LAYERS_TCL=$(PLATFORM_DIR)/route_layers.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(RC_TOP_LAYER)

.PHONY: rc-extract rc-table rc-compare rc-compare-fault rc-margins

# EXTRACTION OF THE ROUTED LEVEL
rc-extract: $(RC_OUT)/slow.spef

$(RC_OUT).sha256: FORCE
	$(call stamp,$(RC_SOURCE)/6_final.def $(RC_SOURCE)/6_final.odb flow/rc/extract.tcl $(PLATFORM_DIR)/SHA256SUMS,true)

$(RC_OUT)/nominal.spef: $(RC_OUT).sha256
	mkdir -p $(@D)
	LEF_FILES="$(RC_LEFS)" DEF=$(RC_SOURCE)/6_final.def RCX_RULES=$(RC_RULES) SPEF=$@ \
	  $(RC_EXTRACT) flow/rc/extract.tcl > $(@D)/extract.log 2>&1 || (tail -20 $(@D)/extract.log; exit 1)

$(RC_OUT)/slow.spef: $(RC_OUT)/nominal.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_SLOW_SCALE) PF/' $< > $@
	grep -q '^\*C_UNIT $(RC_SLOW_SCALE) PF' $@

ifeq ($(RC_LEVEL),tile)
# TEST ROUTE ON METAL1 AND TOPMETAL1
# The tile routes no signal on either layer, so wires are drawn on their free tracks over the
# tile's own cells and wiring, as densely as the routed layer of the same direction, and
# extracted with the rest.
$(RC)/tile/probe.spef: $(RC)/tile/nominal.spef flow/rc/probe_route.py
	python3 flow/rc/probe_route.py --def $(RC_SOURCE)/6_final.def --lef $(RC_LEFS) \
	  --layer TopMetal1 --like Metal4 --out $(RC)/tile/probe_top.def > $(RC)/tile/probe.log
	python3 flow/rc/probe_route.py --def $(RC)/tile/probe_top.def --lef $(RC_LEFS) \
	  --layer Metal1 --like Metal3 --out $(RC)/tile/probe.def >> $(RC)/tile/probe.log
	LEF_FILES="$(RC_LEFS)" DEF=$(RC)/tile/probe.def RCX_RULES=$(RC_RULES) SPEF=$@ \
	  $(RC_EXTRACT) flow/rc/extract.tcl >> $(RC)/tile/probe.log 2>&1 || (tail -20 $(RC)/tile/probe.log; exit 1)

# LAYER TABLE
# Written into the repository on demand only, since the tile it comes from is built with it.
rc-table: $(RC)/tile/nominal.spef $(RC)/tile/probe.spef
	python3 flow/rc/fit_layer_rc.py --def $(RC_SOURCE)/6_final.def --spef $(RC)/tile/nominal.spef \
	  --lef $(RC_LEFS) --probe-def $(RC)/tile/probe.def --probe-spef $(RC)/tile/probe.spef \
	  --slow-scale $(RC_SLOW_SCALE) --fast-scale $(RC_FAST_SCALE) \
	  --source "the routed acq_tile (DEF sha256 $$(sha256sum $(RC_SOURCE)/6_final.def | cut -c1-12))" \
	  --out flow/rc/layer_rc.tcl --summary $(RC)/tile/fit.txt
	cat $(RC)/tile/fit.txt
endif

# GLOBAL ROUTE AGAINST EXTRACTION
rc-compare: $(RC_OUT)/slow.spef
	$(RC_TIMING) DB=$(RC_SOURCE)/6_final.odb SPEF=$< RC_TABLE=$(RC_TABLE) \
	  python3 scripts/compare_rc.py --out $(RC_OUT)/compare --paths 500

rc-compare-fault: $(RC_OUT)/slow.spef
	$(RC_TIMING) DB=$(RC_SOURCE)/6_final.odb SPEF=$< RC_TABLE=$(RC_FAULT) \
	  python3 scripts/compare_rc.py --out $(RC_OUT)/compare_fault --paths 500 > $(RC_OUT)/compare_fault.log 2>&1 || true
	cat $(RC_OUT)/compare_fault.log
	grep -q "^FAIL: global-route delay not within" $(RC_OUT)/compare_fault.log

# STAGE MARGINS
# Each stage's database is timed with its own parasitics and the table, and compared
# endpoint by endpoint with the extracted timing of the routed level.
RC_STAGES = placement:3_place.odb cts:4_cts.odb global_route:5_1_grt.odb

rc-margins: $(RC_OUT)/slow.spef
	mkdir -p $(RC_OUT)/margins
	$(if $(filter top,$(RC_LEVEL)),$(TOP_FLOW),$(TILE_FLOW)) vars > /dev/null
	for entry in $(RC_STAGES) extracted:6_final.odb; do \
	  $(RC_TIMING) $(RC_CLOCK_PLAN) STAGE=$${entry%%:*} DB=$(RC_SOURCE)/$${entry#*:} SPEF=$< RC_TABLE=$(RC_TABLE) \
	    OUT=$(RC_OUT)/margins/$${entry%%:*}.rpt $(RC_PNR) flow/rc/stage_timing.tcl > $(RC_OUT)/margins/$${entry%%:*}.log 2>&1 \
	    || { tail -20 $(RC_OUT)/margins/$${entry%%:*}.log; exit 1; }; \
	done
	python3 flow/rc/derive_margins.py --folder $(RC_OUT)/margins --level acq_$(RC_LEVEL) > $(RC_OUT)/margins/summary.txt
	cat $(RC_OUT)/margins/summary.txt
