TILE_LOGS = $(TILE)/flow/logs/ihp-sg13g2/acq_tile/base
TILE_VIEW_DIR = $(TILE)/abstract
TILE_SHIFT_VIEW_DIR = $(TILE)/abstract_shift
SIGNOFF_RUN ?= 1

.PHONY: tile-cts tile-route tile-final tile-views tile-views-shift tile-signoff

# The stamps of the stages after placement lie in the flow's folder, which a new placement
# empties, so that each of those stages is then redone even where its inputs read the same.

# TILE CLOCK TREE
tile-cts: $(TILE_RESULTS)/4_cts.odb

$(TILE)/flow/cts.sha256: $(TILE_RESULTS)/3_place.odb FORCE
	$(call stamp,$< flow/scripts/tile_pre_cts.tcl flow/scripts/cts.tcl flow/rc/stage_margin.tcl,true)

$(TILE_RESULTS)/4_cts.odb: $(TILE)/flow/cts.sha256
	$(TILE_FLOW) do-cts

# TILE ROUTING
# Global route, antenna repair, detailed route and fill cells.
tile-route: $(TILE_RESULTS)/5_route.odb

$(TILE)/flow/route.sha256: $(TILE_RESULTS)/4_cts.odb FORCE
	$(call stamp,$< flow/scripts/tile_global_route.tcl flow/scripts/tile_antennas.tcl flow/scripts/recover_power.tcl \
	  flow/rc/stage_margin.tcl,echo corners $(GLOBAL_ROUTE_CORNERS))

$(TILE_RESULTS)/5_route.odb: $(TILE)/flow/route.sha256
	$(TILE_FLOW) do-5_1_grt CORNERS="$(GLOBAL_ROUTE_CORNERS)"
	$(TILE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# TILE ECO, FINAL DATABASE AND GDS
# The ECO stage stands in for the flow's metal fill step and writes 6_1_fill.odb. It reads
# parasitics extracted in a session of their own, since extraction drops the router's patches,
# with each corner's capacitance scaled as sign-off scales it.
tile-final: $(TILE_RESULTS)/6_final.gds

$(TILE)/flow/final.sha256: $(TILE_RESULTS)/5_route.odb FORCE
	$(call stamp,$< flow/scripts/tile_extract.tcl flow/scripts/tile_eco.tcl,echo $(RC_SLOW_SCALE) $(RC_FAST_SCALE))

$(TILE_RESULTS)/6_final.gds: $(TILE)/flow/final.sha256
	DB=$(TILE_RESULTS)/5_route.odb SPEF=$(TILE_RESULTS)/5_route.spef RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	  $(PNR) flow/scripts/tile_extract.tcl > $(TILE_LOGS)/5_4_extract.log 2>&1
	$(call scale_spef,$(TILE_RESULTS)/5_route.spef,$(RC_SLOW_SCALE),$(TILE_RESULTS)/5_route_slow.spef)
	$(call scale_spef,$(TILE_RESULTS)/5_route.spef,$(RC_FAST_SCALE),$(TILE_RESULTS)/5_route_fast.spef)
	$(TILE_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/tile_eco.tcl) RUN_LOG_NAME_STEM=6_1_eco \
	  ROUTED_SPEF_SLOW=$(abspath $(TILE_RESULTS)/5_route_slow.spef) ROUTED_SPEF_FAST=$(abspath $(TILE_RESULTS)/5_route_fast.spef) > /dev/null
	grep -E 'FLW-093|ECO|Error' $(TILE_LOGS)/6_1_eco.log
	$(TILE_FLOW) do-6_final.sdc do-6_report do-gds

# TILE VIEWS
# One session for each corner, from the routed database. Each corner reads the parasitics that
# sign-off times it with: the kit's extraction is nominal, and the slow and fast corners take
# its capacitance scaled by RC_SLOW_SCALE and RC_FAST_SCALE (flow/rc/rules.mk).
tile-views: $(TILE_VIEW_DIR)/acq_tile.lef

$(TILE)/views.sha256: $(TILE_RESULTS)/6_final.gds FORCE
	$(call stamp,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef $(TILE_SDC) flow/scripts/abstract.tcl,echo $(RC_SLOW_SCALE) $(RC_FAST_SCALE))

$(TILE_VIEW_DIR)/acq_tile.lef: $(TILE)/views.sha256
	mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.spef $(@D)/typ.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_SLOW_SCALE) PF/' $(TILE_RESULTS)/6_final.spef > $(@D)/slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_FAST_SCALE) PF/' $(TILE_RESULTS)/6_final.spef > $(@D)/fast.spef
	grep -q '^\*C_UNIT $(RC_SLOW_SCALE) PF' $(@D)/slow.spef
	grep -q '^\*C_UNIT $(RC_FAST_SCALE) PF' $(@D)/fast.spef
	DB=$(TILE_RESULTS)/6_final.odb SPEF=$(@D)/fast.spef FLOW_SDC=$(TILE_SDC) VIEW_LIB_FILES="$(FAST_LIBS)" \
	  VIEW=$(@D)/acq_tile_fast.lib $(PNR) flow/scripts/abstract.tcl > $(@D)/fast.log
	DB=$(TILE_RESULTS)/6_final.odb SPEF=$(@D)/typ.spef FLOW_SDC=$(TILE_SDC) VIEW_LIB_FILES="$(TYP_LIBS)" \
	  VIEW=$(@D)/acq_tile_typ.lib $(PNR) flow/scripts/abstract.tcl > $(@D)/typ.log
	DB=$(TILE_RESULTS)/6_final.odb SPEF=$(@D)/slow.spef FLOW_SDC=$(TILE_SDC) VIEW_LIB_FILES="$(SLOW_LIBS)" \
	  VIEW=$(@D)/acq_tile_slow.lib LEF=$@ INSERTION=$(@D)/clock_insertion.txt $(PNR) flow/scripts/abstract.tcl > $(@D)/slow.log
	grep '^tile clock insertion' $(@D)/slow.log

# TILE VIEWS IN SHIFT MODE
# The func views leave out the scan inputs, which func mode holds false. These are written the
# same way from the same parasitics with SIGNOFF_MODE=shift, into a folder of their own, so that
# the top's flow, which reads every view in TILE_VIEW_DIR, is not redone for them.
tile-views-shift: $(TILE_SHIFT_VIEW_DIR)/acq_tile_shift_slow.lib

$(TILE)/views_shift.sha256: $(TILE_VIEW_DIR)/acq_tile.lef FORCE
	$(call stamp,$(TILE_RESULTS)/6_final.odb $(addprefix $(TILE_VIEW_DIR)/,slow.spef typ.spef fast.spef) \
	  $(TILE_SDC) flow/scripts/abstract.tcl,true)

# Every scan input must have setup and hold against clk, and every scan output an arc from it.
# $(1) view
define scan_arcs
	@awk '/^ *pin\("/ { split($$0, part, "\""); pin = part[2] } \
	  /timing_type/ { type = $$0; sub(/.*: */, "", type); sub(/ *;.*/, "", type); seen[pin, type] = 1 } \
	  END { for (chain = 0; chain < 4; chain++) { \
	          input = "scan_in[" chain "]"; output = "scan_out[" chain "]"; \
	          if (!seen[input, "setup_rising"] || !seen[input, "hold_rising"]) { print "$(1): no setup or hold at " input; missing++ } \
	          if (!seen[output, "rising_edge"]) { print "$(1): no clock-to-output arc at " output; missing++ } } \
	        if (missing) exit 1; print "$(1): scan_in setup and hold, scan_out clock to output, 4 chains" }' $(1)
endef

$(TILE_SHIFT_VIEW_DIR)/acq_tile_shift_slow.lib: $(TILE)/views_shift.sha256
	mkdir -p $(@D)
	SIGNOFF_MODE=shift DB=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_VIEW_DIR)/fast.spef FLOW_SDC=$(TILE_SDC) \
	  VIEW_LIB_FILES="$(FAST_LIBS)" VIEW=$(@D)/acq_tile_shift_fast.lib $(PNR) flow/scripts/abstract.tcl > $(@D)/fast.log
	SIGNOFF_MODE=shift DB=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_VIEW_DIR)/typ.spef FLOW_SDC=$(TILE_SDC) \
	  VIEW_LIB_FILES="$(TYP_LIBS)" VIEW=$(@D)/acq_tile_shift_typ.lib $(PNR) flow/scripts/abstract.tcl > $(@D)/typ.log
	SIGNOFF_MODE=shift DB=$(TILE_RESULTS)/6_final.odb SPEF=$(TILE_VIEW_DIR)/slow.spef FLOW_SDC=$(TILE_SDC) \
	  VIEW_LIB_FILES="$(SLOW_LIBS)" VIEW=$@ $(PNR) flow/scripts/abstract.tcl > $(@D)/slow.log
	$(call scan_arcs,$(@D)/acq_tile_shift_fast.lib) || { rm -f $@; exit 1; }
	$(call scan_arcs,$(@D)/acq_tile_shift_typ.lib) || { rm -f $@; exit 1; }
	$(call scan_arcs,$@) || { rm -f $@; exit 1; }

# TILE SIGN-OFF
# A whole run into a folder of its own: make tile-signoff SIGNOFF_RUN=N.
tile-signoff: $(BUILD)/signoff/acq_tile-full-$(SIGNOFF_RUN)/report.json

$(TILE)/signoff.sha256: $(TILE_RESULTS)/6_final.gds $(TILE_VIEW_DIR)/acq_tile.lef FORCE
	$(call stamp,$(TILE_RESULTS)/6_final.def $(TILE_RESULTS)/6_final.gds $(TILE)/synth/acq_tile.v \
	  signoff/acq_tile.toml signoff/acq_tile.design.toml signoff/acq_tile.limits.toml designs/acq_tile.json $(TILE_SDC) $(RTL_FILES),true)

$(BUILD)/signoff/acq_tile-full-$(SIGNOFF_RUN)/report.json: $(TILE)/signoff.sha256
	signoff run signoff/acq_tile.toml --out $(@D)
