include tools/flow.mk

BUILD = build
include flow/tie_cells.mk
PLATFORM_DIR = $(BUILD)/platform/ihp-sg13g2
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)
# The global-route step of either level holds the slow corner alone. With several corners loaded
# the place-and-route tool estimates global routes without its forecast of the detailed wires,
# about 1.5 times their extracted capacitance (run gr-1), so that step's slack and repairs would
# be 0.2 to 0.4 ns pessimistic. The clock-tree step and the routed ECO keep both corners for hold.
GLOBAL_ROUTE_CORNERS = slow
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
            $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
           $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
MACRO_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
RTL_FILES = $(sort $(wildcard rtl/*.sv))

TILE = $(BUILD)/acq_tile
TILE_SDC = constraints/acq_tile.sdc
TILE_FLOW = $(ORFS) DESIGN_CONFIG=$(abspath flow/acq_tile/config.mk) SDC_FILE=$(abspath $(TILE_SDC))
TILE_RESULTS = $(TILE)/flow/results/ihp-sg13g2/acq_tile/base
TILE_FAULT = tests/faults/acq_tile_floorplan.tcl

.PHONY: all platform tile-synth tile-global-place tile-place tile-abstract tile-equivalence tile-check tile-check-fault ci-flow FORCE

all: tile-place tile-abstract top-place

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so that a step is redone
# for a changed input and never for a newer date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new 2>&1
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# TECHNOLOGY
platform:
	@flow/make_platform.sh $(PLATFORM_DIR)

# TILE SYNTHESIS
tile-synth: $(TILE)/synth/acq_tile.v

$(TILE)/synth.sha256: platform FORCE
	$(call stamp,$(RTL_FILES) $(TILE_SDC) tools/synth.tcl $(PLATFORM_DIR)/SHA256SUMS,$(TOOL_VERSIONS))

$(TILE)/synth/acq_tile.v: export RTL_FILES := $(RTL_FILES)
$(TILE)/synth/acq_tile.v: export SDC_FILE = $(TILE_SDC)
$(TILE)/synth/acq_tile.v: export SYNTH_LIB_FILES = $(SLOW_LIBS)
$(TILE)/synth/acq_tile.v: export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
$(TILE)/synth/acq_tile.v: export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
$(TILE)/synth/acq_tile.v: export ADDITIONAL_LEFS = $(MACRO_LEFS)
$(TILE)/synth/acq_tile.v: export SYNTH_DONT_USE = $(file < $(PLATFORM_DIR)/dont_use.txt) sg13g2_sdfrbp*
$(TILE)/synth/acq_tile.v: $(TILE)/synth.sha256
	$(call synthesize,acq_tile,$(TILE)/synth)

# TILE FLOOR PLAN AND PLACEMENT
tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb

tile-place: $(TILE_RESULTS)/3_place.odb

# The back end's scripts have stamps of their own (flow/acq_tile/backend.mk).
TILE_PLACE_SCRIPTS = $(filter-out flow/scripts/top_% flow/scripts/tile_% flow/scripts/eco_% flow/scripts/cts.tcl flow/scripts/abstract.tcl, \
                       $(wildcard flow/scripts/*.tcl)) flow/scripts/tile_floorplan.tcl flow/scripts/tile_global_place_skip_io.tcl flow/scripts/tile_global_place.tcl \
                       flow/scripts/tile_place_repair.tcl flow/scripts/tile_clock_plan.tcl

$(TILE)/flow.sha256: $(TILE)/synth/acq_tile.v FORCE
	$(call stamp,$< $(TILE_SDC) flow/acq_tile/config.mk flow/tie_cells.mk $(TILE_PLACE_SCRIPTS) flow/rc/layer_rc.tcl flow/rc/stage_margin.tcl $(PLATFORM_DIR)/SHA256SUMS,$(TOOL_VERSIONS))

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE)/flow.sha256
	rm -rf $(TILE)/flow
	$(TILE_FLOW) 3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_FLOW) place

# TILE ABSTRACT
# The views are written from the routed tile (flow/acq_tile/backend.mk).
tile-abstract: tile-views

# TILE CHECKS
tile-equivalence: $(TILE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(TILE)/equivalence
	DB=$(TILE_RESULTS)/3_3_place_gp.odb NETLIST=$(TILE)/equivalence/placed.v \
	$(PNR) flow/scripts/write_netlist.tcl > $(TILE)/equivalence/write.log
	$(call equivalence,acq_tile,$(TILE)/equivalence/run,$(TILE)/equivalence/placed.v,$(RTL_FILES),$(TILE)/synth/stages,$(SLOW_LIBS))

tile-check: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_FLOW) vars > /dev/null
	DB=$< FLOW_VARS=$(TILE)/flow/objects/ihp-sg13g2/acq_tile/base/vars.tcl \
	$(PNR) scripts/check_floorplan.tcl

tile-check-fault: $(TILE_RESULTS)/3_3_place_gp.odb
	$(TILE_FLOW) vars > /dev/null
	DB=$< FLOW_VARS=$(TILE)/flow/objects/ihp-sg13g2/acq_tile/base/vars.tcl FAULT=$(TILE_FAULT) \
	  $(PNR) scripts/check_floorplan.tcl > $(TILE)/check_fault.log 2>&1 || true
	grep FAIL $(TILE)/check_fault.log
	grep -q "floor-plan checks failed" $(TILE)/check_fault.log

# CONTINUOUS INTEGRATION
ci-flow: tile-equivalence tile-check tile-check-fault

# CONSTRAINTS BEFORE ROUTING
# The sign-off command reads a DEF, not the router's database.
$(TILE)/early/placed.def: $(TILE_RESULTS)/3_3_place_gp.odb
	mkdir -p $(@D)
	DB=$< DEF=$@ $(PNR) flow/scripts/write_def.tcl > $(@D)/write.log

tile-early: $(TILE)/early/placed.def
	signoff run signoff/acq_tile.toml --early $< --out $(BUILD)/signoff/acq_tile.early

# TOP
include flow/acq_top/rules.mk

$(TOP)/early/placed.def: $(TOP_RESULTS)/3_3_place_gp.odb
	mkdir -p $(@D)
	DB=$< DEF=$@ $(PNR) flow/scripts/write_def.tcl > $(@D)/write.log

top-early: $(TOP)/early/placed.def
	signoff run signoff/acq_top.toml --early $< --out $(BUILD)/signoff/acq_top.early

# TOP PARASITICS BY CORNER
# The kit's extraction is nominal. Sign-off times the slow and fast corners on its capacitance
# scaled by RC_SLOW_SCALE and RC_FAST_SCALE (flow/rc/rules.mk), which each copy carries on its
# *C_UNIT line. The hand-off and the flat timing checks take these copies.
TOP_PARASITICS = $(TOP)/parasitics
TOP_CORNER_SPEFS = $(foreach corner,slow typ fast,$(TOP_PARASITICS)/acq_top_$(corner).spef)
SPEF_SCALE_slow = $(RC_SLOW_SCALE)
SPEF_SCALE_typ = 1
SPEF_SCALE_fast = $(RC_FAST_SCALE)

.PHONY: top-parasitics

top-parasitics: $(TOP_CORNER_SPEFS)

$(TOP_PARASITICS).sha256: FORCE
	$(call stamp,$(TOP_RESULTS)/6_final.spef,echo $(RC_SLOW_SCALE) $(RC_FAST_SCALE))

$(TOP_CORNER_SPEFS): $(TOP_PARASITICS)/acq_top_%.spef: $(TOP_PARASITICS).sha256
	@mkdir -p $(@D)
	@test -n "$(SPEF_SCALE_$*)" || { echo "$@: no capacitance scale for the $* corner"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(SPEF_SCALE_$*) PF/' $(TOP_RESULTS)/6_final.spef > $@.new
	@grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF' $@.new || { echo "$@: no *C_UNIT 1 PF line to scale"; rm $@.new; exit 1; }
	@mv $@.new $@

.PHONY: tile-early top-early ci

ci:
	tests/ci.sh

# RESET PULSE
# A transfer that an engine reset cuts short never acts and never corrupts a status copy,
# whatever the pulse length and the delays within their bound. Each planted fault in a copy of
# the RTL must fail the bench part that covers it.
.PHONY: reset-pulse reset-pulse-fault

reset-pulse:
	tests/reset_pulse/run.sh

reset-pulse-fault:
	tests/reset_pulse/faults.sh

# PICTURES
# The routed layouts from their DEF, with the tile's own drawn into the top. The supply grid
# is drawn faint, so that cells, clock trunks and signal routes show.
# The viewer's Python module comes with the machine's Python.
PYTHON_EXE ?= python3
PICTURE_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

pictures: doc/acq_top_route.png doc/acq_tile_route.png doc/acq_top_spares.png doc/acq_tile_spares.png

doc/acq_top_route.png: $(TOP_RESULTS)/6_final.gds flow/scripts/picture.py
	LEF_FILES="$(PICTURE_LEFS)" DEF=$(TOP_RESULTS)/6_final.def BLOCK_LEFS=$(TILE_LEF) \
	  BLOCK_DEFS=$(TILE_RESULTS)/6_final.def IMAGE=$@ WIDTH=1000 $(PYTHON_EXE) flow/scripts/picture.py 2> $(TOP)/picture.log
	tail -1 $(TOP)/picture.log

doc/acq_tile_route.png: $(TILE_RESULTS)/6_final.gds flow/scripts/picture.py
	LEF_FILES="$(PICTURE_LEFS)" DEF=$(TILE_RESULTS)/6_final.def IMAGE=$@ WIDTH=900 \
	  $(PYTHON_EXE) flow/scripts/picture.py 2> $(TILE)/picture.log
	tail -1 $(TILE)/picture.log

# The spare groups in yellow over the routed layouts, grown to show at the picture's scale
doc/acq_top_spares.png: $(TOP_RESULTS)/6_final.gds flow/scripts/picture.py
	LEF_FILES="$(PICTURE_LEFS)" DEF=$(TOP_RESULTS)/6_final.def BLOCK_LEFS=$(TILE_LEF) \
	  BLOCK_DEFS=$(TILE_RESULTS)/6_final.def IMAGE=$@ WIDTH=1000 SPARES=12 $(PYTHON_EXE) flow/scripts/picture.py \
	  2> $(TOP)/picture_spares.log
	tail -2 $(TOP)/picture_spares.log

doc/acq_tile_spares.png: $(TILE_RESULTS)/6_final.gds flow/scripts/picture.py
	LEF_FILES="$(PICTURE_LEFS)" DEF=$(TILE_RESULTS)/6_final.def IMAGE=$@ WIDTH=900 SPARES=4 \
	  $(PYTHON_EXE) flow/scripts/picture.py 2> $(TILE)/picture_spares.log
	tail -2 $(TILE)/picture_spares.log

.PHONY: pictures

# BACK END, CHECKS AND EXTRACTION
-include flow/acq_tile/backend.mk
-include scripts/checks.mk
-include flow/rc/rules.mk
-include scripts/ties.mk
-include scripts/spares.mk
-include scripts/tile_pin_slew.mk
-include scripts/layout_table.mk
-include scripts/latchup.mk
-include flow/eco.mk

# SIGN-OFF OF EVERY LEVEL
# The tile is judged first, because the top's levels check reads the tile's whole run.
.PHONY: signoff handoff

# The released changes are built and judged even when an own check has failed.
signoff:
	$(MAKE) tile-signoff
	$(MAKE) top-signoff
	@status=0; $(MAKE) checks || status=1; $(MAKE) eco || status=1; exit $$status

# HAND-OFF VIEWS
# GDS, abstract, Liberty, netlist, parasitics and constraints of each level, from the signed-off
# layouts, and the generated technology set-up with its cell lists, wire table and margins.
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(BUILD)/handoff_logs

# A released metal-only change of the top gives the top's views from its layout, and the tile's
# stay the release's. At most one change of each level is released at a time.
RELEASED_TOP = $(notdir $(patsubst %/,%,$(dir $(wildcard eco/top_*/rtl.patch))))
ifneq ($(word 2,$(RELEASED_TOP)),)
$(error more than one released change of the top: $(RELEASED_TOP))
endif
ifneq ($(wildcard eco/tile_*/rtl.patch),)
$(error a released change of the tile needs its views in the hand-off, which is not written)
endif
HANDOFF_TOP_RESULTS = $(if $(RELEASED_TOP),$(TOP)/flow/results/ihp-sg13g2/acq_top/eco_$(RELEASED_TOP),$(TOP_RESULTS))
HANDOFF_TOP_SPEFS = $(if $(RELEASED_TOP),$(foreach corner,slow typ fast,$(BUILD)/eco/$(RELEASED_TOP)/parasitics/acq_top_$(corner).spef), \
                      $(TOP_CORNER_SPEFS))
HANDOFF_SETUP = config.mk dont_use.txt setRC.tcl make_tracks.tcl fastroute.tcl route_layers.tcl SHA256SUMS

# TILE VIEWS AGAINST AN EARLIER RELEASE
# A release that keeps the tile shows that its tile views equal an earlier hand-off's: the LEF,
# Liberty, netlist and parasitics by hash, and the GDS by a layout XOR, since the GDS writer
# stamps the time. make compare-tile-views TILE_REFERENCE=FOLDER, a hand-off folder. The fault
# moves one shape of the reference's GDS, which only the XOR can catch.
.PHONY: compare-tile-views compare-tile-views-fault

compare-tile-views:
	@test -d "$(TILE_REFERENCE)/acq_tile" || { echo "TILE_REFERENCE: no hand-off folder with acq_tile/"; exit 1; }
	$(PYTHON_EXE) scripts/compare_views.py $(TILE_REFERENCE) $(HANDOFF) > $(BUILD)/tile_views.txt; \
	  status=$$?; cat $(BUILD)/tile_views.txt; exit $$status

compare-tile-views-fault:
	@test -d "$(TILE_REFERENCE)/acq_tile" || { echo "TILE_REFERENCE: no hand-off folder with acq_tile/"; exit 1; }
	rm -rf $(BUILD)/tile_views_fault
	$(PYTHON_EXE) tests/faults/compare_views_moved_shape.py $(TILE_REFERENCE) $(BUILD)/tile_views_fault
	! $(PYTHON_EXE) scripts/compare_views.py $(TILE_REFERENCE) $(BUILD)/tile_views_fault > $(BUILD)/tile_views_fault.txt
	grep -A1 '^acq_tile.gds *differs' $(BUILD)/tile_views_fault.txt
	grep -q '^VIEWS DIFFER' $(BUILD)/tile_views_fault.txt

# Libraries of each corner. $(1) stem of the timing views of a macro that the level holds, if any.
handoff_libs = LIBS_slow="$(SLOW_LIBS) $(if $(1),$(1)_slow.lib)" LIBS_typ="$(TYP_LIBS) $(if $(1),$(1)_typ.lib)" \
               LIBS_fast="$(FAST_LIBS) $(if $(1),$(1)_fast.lib)"

# Each mode's constraints, resolved on the routed database in a session of its own. A written
# SDC without propagated clocks or a reference pin would count the port budgets from the ideal
# edge, about 2.9 ns early at the top. $(1) level, $(2) database, $(3) SDC, $(4) macro views.
define mode_sdcs
	set -e; for mode in func shift; do \
	  SIGNOFF_MODE=$$mode DB=$(2) FLOW_SDC=$(3) SDC=$(HANDOFF)/$(1)/$(1)_$$mode.sdc $(call handoff_libs,$(4)) \
	  SPEF_slow=$(HANDOFF)/$(1)/$(1)_slow.spef SPEF_typ=$(HANDOFF)/$(1)/$(1)_typ.spef SPEF_fast=$(HANDOFF)/$(1)/$(1)_fast.spef \
	    $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$mode.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/$(1)_$$mode.log; exit 1; }; \
	  grep -q '^set_propagated_clock' $(HANDOFF)/$(1)/$(1)_$$mode.sdc; \
	  grep -q -- '-reference_pin' $(HANDOFF)/$(1)/$(1)_$$mode.sdc; \
	  if grep -q -- '-library' $(HANDOFF)/$(1)/$(1)_$$mode.sdc; then echo "$(1) $$mode: a library named"; exit 1; fi; \
	  sed -n "s/^mean arrival/$(1) $$mode:/p" $(HANDOFF_LOGS)/$(1)_$$mode.log; \
	done
endef

handoff: tile-views tile-views-shift top-final
	$(if $(RELEASED_TOP),$(MAKE) --no-print-directory eco-build $(BUILD)/eco/$(RELEASED_TOP)/parasitics/acq_top_slow.spef \
	  ECO_DIR=eco/$(RELEASED_TOP))
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF)/acq_tile $(HANDOFF)/acq_top $(HANDOFF)/flow/platform $(HANDOFF_LOGS)

# The commit that the views come from
	echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ', with changes to tracked files')" \
	  > $(HANDOFF)/commit.txt
	echo "top: $(if $(RELEASED_TOP),the released layout with the metal-only change $(RELEASED_TOP),the released layout)" \
	  >> $(HANDOFF)/commit.txt

# LAYOUTS, ABSTRACT, TIMING VIEWS AND NETLISTS
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/acq_tile/acq_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/acq_tile/acq_tile.v
	cp $(TILE_LEF) $(TILE_VIEWS)/acq_tile_slow.lib $(TILE_VIEWS)/acq_tile_typ.lib $(TILE_VIEWS)/acq_tile_fast.lib \
	  $(HANDOFF)/acq_tile/
	cp $(addprefix $(TILE_SHIFT_VIEW_DIR)/acq_tile_shift_,slow.lib typ.lib fast.lib) $(HANDOFF)/acq_tile/
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF)/acq_top/acq_top.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/acq_top/acq_top.v
	$(if $(RELEASED_TOP),cp $(BUILD)/eco/$(RELEASED_TOP)/changes.txt $(HANDOFF)/acq_top/$(RELEASED_TOP)_changes.txt)
	$(if $(RELEASED_TOP),cp $(BUILD)/eco/$(RELEASED_TOP)/timing.txt $(HANDOFF)/acq_top/$(RELEASED_TOP)_timing.txt)

# PARASITICS
# The tile's copies come from its views and the top's from top-parasitics, each scaled for its
# corner as sign-off times it.
	cp $(TILE_VIEWS)/slow.spef $(HANDOFF)/acq_tile/acq_tile_slow.spef
	cp $(TILE_VIEWS)/typ.spef $(HANDOFF)/acq_tile/acq_tile_typ.spef
	cp $(TILE_VIEWS)/fast.spef $(HANDOFF)/acq_tile/acq_tile_fast.spef
	$(MAKE) --no-print-directory top-parasitics
	cp $(HANDOFF_TOP_SPEFS) $(HANDOFF)/acq_top/

# CONSTRAINTS
	$(call mode_sdcs,acq_tile,$(TILE_RESULTS)/6_final.odb,$(TILE_SDC))
	$(call mode_sdcs,acq_top,$(HANDOFF_TOP_RESULTS)/6_final.odb,$(TOP_SDC),$(TILE_VIEWS)/acq_tile)

# FLOW
	cp $(addprefix $(PLATFORM_DIR)/,$(HANDOFF_SETUP)) $(HANDOFF)/flow/platform/
	flow/cell_lists.sh $(PLATFORM_DIR) > $(HANDOFF)/flow/cells.txt
	cp flow/rc/layer_rc.tcl flow/rc/stage_margin.tcl doc/margins.rst $(HANDOFF)/flow/

# MANIFEST
	cd $(HANDOFF) && find . -type f ! -name MANIFEST -printf '%P\n' | sort | xargs sha256sum > MANIFEST
	@echo "$(HANDOFF): $$(wc -l < $(HANDOFF)/MANIFEST) files, listed in MANIFEST"
