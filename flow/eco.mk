# METAL-ONLY ECO
# A change is a folder under eco/ (released) or tests/eco/ (trials) with rtl.patch, an optional
# bench.patch for copies of tb/ and tests/, and registers.txt, which names each new and changed
# register. Its name starts with the level, tile_ or top_. make eco-NAME takes the level's
# routed release layout, wires the change into its spare cells with metal and vias alone, and
# writes the flow variant eco_NAME with its reports, GDS, netlist and parasitics. The tile's
# views go to build/eco/NAME/abstract, apart from the views that the top's build reads.
comma := ,
open := (
space := $(subst x, ,x)
ECO_CHANGES = $(notdir $(patsubst %/,%,$(dir $(wildcard eco/*/rtl.patch))))
ECO_TRIALS = $(notdir $(patsubst %/,%,$(dir $(wildcard tests/eco/*/rtl.patch))))

.PHONY: eco eco-build $(addprefix eco-,$(ECO_CHANGES) $(ECO_TRIALS))

# Every released change with its sign-off and checks, as make signoff builds them
eco:
	@echo "released changes: $(or $(ECO_CHANGES),none)"
	@failed=0; for change in $(ECO_CHANGES); do \
	  for step in eco-build eco-signoff eco-checks; do \
	    $(MAKE) --no-print-directory $$step ECO_DIR=eco/$$change || failed=$$((failed + 1)); \
	  done; \
	done; [ $$failed -eq 0 ]

$(addprefix eco-,$(ECO_CHANGES) $(ECO_TRIALS)): eco-%:
	$(MAKE) --no-print-directory eco-build ECO_DIR=$(firstword $(wildcard eco/$* tests/eco/$*))

# A trial is a test of the stage and is not released: its layout, bench, sign-off and checks
ECO_TRIAL_STEPS = eco-build eco-gatesim eco-signoff eco-checks
.PHONY: $(addprefix eco-trial-,$(ECO_TRIALS))

$(addprefix eco-trial-,$(ECO_TRIALS)): eco-trial-%:
	@failed=0; for step in $(ECO_TRIAL_STEPS); do \
	  echo "== $$step $*"; $(MAKE) --no-print-directory $$step ECO_DIR=tests/eco/$* || failed=$$((failed + 1)); \
	done; echo "$$failed of $(words $(ECO_TRIAL_STEPS)) steps of the trial $* failed"; [ $$failed -eq 0 ]

ifneq ($(ECO_DIR),)
# Hold margin of a changed register on estimated wires, at the fast corner. A change's own
# settings.mk may set it, as the hold-repair trial does.
CHANGE_HOLD_MARGIN = 0.05
# Seeds of the search for spares. Each gives one choice, and the stage wires the best of them.
CHANGE_SEEDS = 1 2 3 4 5 6
# Antenna faults of the rerouted nets are mended with metal bridges first (1). With 0 the router
# leaves them, and every fault goes to the spare diodes.
CHANGE_ANTENNA_BRIDGES = 1
-include $(ECO_DIR)/settings.mk
ECO_NAME = $(notdir $(ECO_DIR))
ECO_LEVEL = $(if $(filter tile_%,$(ECO_NAME)),acq_tile,$(if $(filter top_%,$(ECO_NAME)),acq_top))
ECO_OUT = $(BUILD)/eco/$(ECO_NAME)
ECO_VARIANT = eco_$(ECO_NAME)
ECO_RELEASE_RTL = $(sort $(wildcard rtl/*.sv))
ECO_RTL = $(patsubst rtl/%,$(ECO_OUT)/rtl/%,$(ECO_RELEASE_RTL))
ECO_BASE = $(BUILD)/$(ECO_LEVEL)/flow/results/ihp-sg13g2/$(ECO_LEVEL)/base
ECO_RESULTS = $(BUILD)/$(ECO_LEVEL)/flow/results/ihp-sg13g2/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_LOGS = $(BUILD)/$(ECO_LEVEL)/flow/logs/ihp-sg13g2/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_REPORTS = $(BUILD)/$(ECO_LEVEL)/flow/reports/ihp-sg13g2/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_FLOW = $(if $(filter acq_tile,$(ECO_LEVEL)),$(TILE_FLOW),$(TOP_FLOW) $(TOP_KEEP_NETLIST)) FLOW_VARIANT=$(ECO_VARIANT)
ECO_SDC = $(if $(filter acq_tile,$(ECO_LEVEL)),$(TILE_SDC),$(TOP_SDC))
ECO_MACRO_LIBS = $(if $(filter acq_top,$(ECO_LEVEL)),$(TILE_VIEWS)/acq_tile_slow.lib)
ECO_MACRO_LEFS = $(MACRO_LEFS) $(if $(filter acq_top,$(ECO_LEVEL)),$(TILE_LEF))
ECO_SPARES = $(shell sed -n '/^export SPARE_CELLS/,/^export SPARE_FLOP/p' flow/$(ECO_LEVEL)/config.mk | \
               grep -o 'sg13g2_[a-z0-9_]*:' | tr -d :)
# The cones are mapped onto the spare cells' functions alone, with the plain flop and ties
ECO_CELLS = $(ECO_SPARES) sg13g2_dfrbpq_1 sg13g2_tielo sg13g2_tiehi sg13g2_slgcp_1
ECO_DONT_USE = $(filter-out $(ECO_CELLS),$(shell grep -o 'cell *[$(open)] *"*sg13g2_[a-z0-9_]*' \
                 $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib | grep -o 'sg13g2_[a-z0-9_]*' | sort -u))

.PHONY: eco-sources
eco-sources: $(ECO_OUT)/rtl/patched $(ECO_OUT)/tb/patched

eco-build: $(ECO_OUT)/tb/patched $(ECO_OUT)/synth/$(ECO_LEVEL).v $(ECO_RESULTS)/6_final.gds $(ECO_OUT)/changes.txt $(ECO_OUT)/timing.txt $(if $(filter acq_tile,$(ECO_LEVEL)),$(ECO_OUT)/abstract/acq_tile.lef)

# PATCHED COPY OF THE SOURCES
# The RTL, and apart from it the bench, model and specification that a released change's design
# names, so that a change of the bench or the documents leaves the layout as it is.
$(ECO_OUT)/rtl.sha256: FORCE
	$(call stamp,$(ECO_RELEASE_RTL) $(ECO_DIR)/rtl.patch,true)

$(ECO_OUT)/rtl/patched: $(ECO_OUT)/rtl.sha256
	rm -rf $(@D) && mkdir -p $(@D) && cp $(ECO_RELEASE_RTL) $(@D)/
	cd $(ECO_OUT) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_DIR)/rtl.patch)
	touch $@

$(ECO_OUT)/bench.sha256: FORCE
	$(call stamp,$(wildcard tb/*.sv tb/*.f model/*.py $(ECO_DIR)/bench.patch) doc/interface.rst,true)

$(ECO_OUT)/tb/patched: $(ECO_OUT)/bench.sha256
	rm -rf $(ECO_OUT)/tb $(ECO_OUT)/doc $(ECO_OUT)/model && mkdir -p $(ECO_OUT)/doc
	cp -r tb model $(ECO_OUT)/ && cp doc/interface.rst $(ECO_OUT)/doc/
	if [ -f $(ECO_DIR)/bench.patch ]; then \
	  cd $(ECO_OUT) && patch -p1 --no-backup-if-mismatch < $(abspath $(ECO_DIR)/bench.patch); \
	fi
	touch $@

# RESYNTHESIS
# The whole patched RTL as the release synthesises it, for equivalence, and once more mapped
# onto the spare cells' functions, for the cones of the changed registers.
$(ECO_OUT)/synth/$(ECO_LEVEL).v $(ECO_OUT)/cones/$(ECO_LEVEL).v: export RTL_FILES := $(ECO_RTL)
$(ECO_OUT)/synth/$(ECO_LEVEL).v $(ECO_OUT)/cones/$(ECO_LEVEL).v: export SDC_FILE = $(ECO_SDC)
$(ECO_OUT)/synth/$(ECO_LEVEL).v $(ECO_OUT)/cones/$(ECO_LEVEL).v: export SYNTH_LIB_FILES = $(SLOW_LIBS) $(ECO_MACRO_LIBS)
$(ECO_OUT)/synth/$(ECO_LEVEL).v $(ECO_OUT)/cones/$(ECO_LEVEL).v: export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
$(ECO_OUT)/synth/$(ECO_LEVEL).v $(ECO_OUT)/cones/$(ECO_LEVEL).v: export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
$(ECO_OUT)/synth/$(ECO_LEVEL).v $(ECO_OUT)/cones/$(ECO_LEVEL).v: export ADDITIONAL_LEFS = $(ECO_MACRO_LEFS)

$(ECO_OUT)/synth/$(ECO_LEVEL).v: export SYNTH_DONT_USE = $(file < $(PLATFORM_DIR)/dont_use.txt) sg13g2_sdfrbp*
$(ECO_OUT)/synth/$(ECO_LEVEL).v: $(ECO_OUT)/rtl/patched
	$(call synthesize,$(ECO_LEVEL),$(@D))

$(ECO_OUT)/cones/$(ECO_LEVEL).v: export SYNTH_DONT_USE = $(ECO_DONT_USE)
$(ECO_OUT)/cones/$(ECO_LEVEL).v: $(ECO_OUT)/rtl/patched
	$(call synthesize,$(ECO_LEVEL),$(@D))

$(ECO_OUT)/cones.tcl: $(ECO_OUT)/cones/$(ECO_LEVEL).v $(ECO_DIR)/registers.txt scripts/eco_cones.py
	python3 scripts/eco_cones.py $< $(subst $(space),$(comma),$(strip $(SLOW_LIBS) $(ECO_MACRO_LIBS))) $(ECO_DIR)/registers.txt $@

# WIRING INTO THE SPARES
# The release's routed database and constraints are the start, and the variant's 6_1_fill.odb
# the end, from which the flow writes the final database, reports and GDS.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_OUT)/cones.tcl $(ECO_BASE)/6_final.odb flow/scripts/eco_apply.tcl scripts/eco_assign.py $(ECO_ROUTE_TCL) $(wildcard $(ECO_DIR)/settings.mk)
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ECO_BASE)/6_final.odb $(ECO_RESULTS)/6_0_release.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_RESULTS)/6_0_release.sdc
	cp $(ECO_BASE)/1_2_yosys.v $(ECO_BASE)/1_2_yosys.sdc $(ECO_BASE)/5_route.sdc $(ECO_RESULTS)/
	$(ECO_FLOW) run RUN_SCRIPT=$(abspath flow/scripts/eco_apply.tcl) RUN_LOG_NAME_STEM=6_1_eco \
	  ECO_CONES=$(abspath $<) ECO_ASSIGN=$(abspath scripts/eco_assign.py) CHANGE_HOLD_MARGIN=$(CHANGE_HOLD_MARGIN) CHANGE_SEEDS="$(CHANGE_SEEDS)" \
	  CHANGE_ANTENNA_BRIDGES=$(CHANGE_ANTENNA_BRIDGES) > /dev/null
	grep -E 'FLW-095|Error' $(ECO_LOGS)/6_1_eco.log
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds

# The nets rerouted and their wire by layer, against the release's DEF, the stage's messages on
# the spares, seeds, hold repair and antennas, and the spares taken. Any cell added, removed or
# moved fails the step.
$(ECO_OUT)/changes.txt: $(ECO_RESULTS)/6_final.gds scripts/eco_report.py
	python3 scripts/eco_report.py $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def > $@.new || { cat $@.new; exit 1; }
	echo "stage messages:" >> $@.new
	grep -h -E 'FLW-09(5[4-8]|6[069]|7[0-4])|GRT-0012|ANT-000[12]' $(ECO_LOGS)/6_1_eco.log | sed 's/^/  /' >> $@.new
	echo "spares taken, with their places and longest connections:" >> $@.new
	sed 's/^/  /' $(ECO_REPORTS)/6_eco_spares.txt >> $@.new
	mv $@.new $@
	head -3 $@

# TIMING OF THE CHANGED ENDS
# Setup and hold slack of each changed port and register at the slow and fast corners, on the
# release's layout and on the change's, each in a session of its own. A new register's end in
# the release is its spare flop, whose data input was tied.
ECO_TIMING_LIBS_slow = $(SLOW_LIBS) $(if $(filter acq_top,$(ECO_LEVEL)),$(TILE_VIEWS)/acq_tile_slow.lib)
ECO_TIMING_LIBS_fast = $(FAST_LIBS) $(if $(filter acq_top,$(ECO_LEVEL)),$(TILE_VIEWS)/acq_tile_fast.lib)
ECO_SPEF_release = $(if $(filter acq_top,$(ECO_LEVEL)),$(TOP_PARASITICS),$(TILE_VIEWS))/$(if $(filter acq_top,$(ECO_LEVEL)),acq_top_)
ECO_SPEF_change = $(if $(filter acq_top,$(ECO_LEVEL)),$(ECO_OUT)/parasitics/acq_top_,$(ECO_OUT)/abstract/)

$(ECO_OUT)/timing.txt: $(ECO_RESULTS)/6_final.gds flow/scripts/eco_timing.tcl $(if $(filter acq_top,$(ECO_LEVEL)),$(ECO_OUT)/parasitics/acq_top_slow.spef $(TOP_CORNER_SPEFS),$(ECO_OUT)/abstract/acq_tile.lef)
	rm -f $@.new
	set -e; for layout in release change; do for corner in slow fast; do \
	  if [ $$layout = release ]; then db=$(ECO_BASE)/6_final.odb; spef=$(ECO_SPEF_release)$$corner.spef; \
	  else db=$(ECO_RESULTS)/6_final.odb; spef=$(ECO_SPEF_change)$$corner.spef; fi; \
	  libs="$(ECO_TIMING_LIBS_slow)"; [ $$corner = fast ] && libs="$(ECO_TIMING_LIBS_fast)"; \
	  env DB=$$db SPEF=$$spef CORNER=$$corner CORNER_LIB_FILES="$$libs" FLOW_SDC=$(ECO_SDC) \
	    ENDS=$(ECO_REPORTS)/6_eco_ends.txt $(PNR) flow/scripts/eco_timing.tcl > $(ECO_OUT)/timing_$${layout}_$${corner}.log 2>&1; \
	  grep -E '^(end|clock) ' $(ECO_OUT)/timing_$${layout}_$${corner}.log | sed "s/^/$$layout /" >> $@.new; \
	done; done
	python3 scripts/eco_timing_table.py $@.new > $@.table
	mv $@.table $@
	cat $@

# TILE VIEWS OF THE CHANGE
# Written as the release's are, one corner a session, into the change's own folder. The LEF
# must equal the release's, since the top reads it unchanged.
$(ECO_OUT)/abstract/acq_tile.lef: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.spef $(@D)/typ.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_SLOW_SCALE) PF/' $(ECO_RESULTS)/6_final.spef > $(@D)/slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_FAST_SCALE) PF/' $(ECO_RESULTS)/6_final.spef > $(@D)/fast.spef
	set -e; for corner in fast typ slow; do \
	  case $$corner in fast) libs="$(FAST_LIBS)";; typ) libs="$(TYP_LIBS)";; slow) libs="$(SLOW_LIBS)";; esac; \
	  lef=""; if [ $$corner = slow ]; then lef="LEF=$@.new"; fi; \
	  env DB=$(ECO_RESULTS)/6_final.odb SPEF=$(@D)/$$corner.spef FLOW_SDC=$(TILE_SDC) VIEW_LIB_FILES="$$libs" \
	    VIEW=$(@D)/acq_tile_$$corner.lib $$lef $(PNR) flow/scripts/abstract.tcl > $(@D)/$$corner.log; \
	done
	diff -q $(TILE_LEF) $@.new && mv $@.new $@ && echo "$@: equal to the release's LEF"

# TOP PARASITICS OF THE CHANGE
# Scaled for each corner as sign-off times them, for the flat timing checks.
$(ECO_OUT)/parasitics/acq_top_slow.spef: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.spef $(@D)/acq_top_typ.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_SLOW_SCALE) PF/' $(ECO_RESULTS)/6_final.spef > $(@D)/acq_top_slow.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_FAST_SCALE) PF/' $(ECO_RESULTS)/6_final.spef > $(@D)/acq_top_fast.spef
	grep -q '^\*C_UNIT $(RC_SLOW_SCALE) PF' $(@D)/acq_top_slow.spef
	grep -q '^\*C_UNIT $(RC_FAST_SCALE) PF' $(@D)/acq_top_fast.spef

# GATE-LEVEL SIMULATION
# The change's own bench on the patched netlist shows the new behaviour, and with +expect_old
# on the release's netlist the old one. The top's netlists take the release's tile. The bench has
# no period of its own and stops without +period_ns, which comes from the level's design file.
ECO_TILE_NETLIST = $(if $(filter acq_top,$(ECO_LEVEL)),$(TILE_RESULTS)/6_final.v)
.PHONY: eco-gatesim

eco-gatesim: eco-build
	@mkdir -p $(ECO_OUT)/gatesim
	@set -e; period=$$(python3 -c 'import json, sys; print(next(c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"))' designs/$(ECO_LEVEL).json); \
	for netlist in patched release; do \
	  if [ $$netlist = patched ]; then design=$(ECO_RESULTS)/6_final.v; plusargs=; \
	  else design=$(ECO_BASE)/6_final.v; plusargs=+expect_old; fi; \
	  $(NETLIST_HOOK) trial_tb $(ECO_OUT)/gatesim/cache_$$netlist $(CHECK_THREADS) $(ECO_DIR)/trial_tb.sv \
	    $$design $(ECO_TILE_NETLIST) $(CELL_MODELS) $$plusargs +period_ns=$$period > $(ECO_OUT)/gatesim/$$netlist.log 2>&1 || true; \
	  grep -E "^TRIAL (PASS|FAIL)" $(ECO_OUT)/gatesim/$$netlist.log | sed "s/^/$(ECO_NAME) $$netlist netlist: /"; \
	  grep -q "^TRIAL PASS" $(ECO_OUT)/gatesim/$$netlist.log; \
	done

# SIGN-OFF OF THE CHANGE
# A released change has a configuration of its own, signoff/acq_NAME.toml, whose design names the
# patched sources, so every check runs, the function checks included. A trial is judged by the
# stage's configuration on the logic, timing, layout and deck checks alone, since the locked
# benches test the released function, and the top's locked goals are the bench's figures. The
# [frozen] check holds the cells, which the configurations' own goals repeat.
ECO_CONFIG = $(wildcard signoff/acq_$(ECO_NAME).toml)
ECO_CHECKS = frozen,equiv,structure,crossings,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions, \
             placement,macros,grid,routing,antenna,ir,drc,lvs
.PHONY: eco-signoff eco-checks

eco-signoff: eco-build
	$(if $(ECO_CONFIG),signoff run $(ECO_CONFIG), \
	  signoff run signoff/$(ECO_LEVEL)_eco.toml -D change=$(ECO_NAME) --only $(subst $(space),,$(ECO_CHECKS))) \
	  -j $(NUM_CORES) --out $(BUILD)/signoff/eco-$(ECO_NAME)

# The project's own checks on the patched layout, with the release's layout at the other level
ECO_CHECK_LAYOUTS = $(if $(filter acq_tile,$(ECO_LEVEL)), \
  CHECK_TILE_DB=$(abspath $(ECO_RESULTS)/6_final.odb) CHECK_TILE_VIEWS=$(ECO_OUT)/abstract, \
  CHECK_TOP_DB=$(abspath $(ECO_RESULTS)/6_final.odb) CHECK_TOP_PARASITICS=$(ECO_OUT)/parasitics \
  CHECK_TOP_CHANGE_REPORT=$(abspath $(ECO_REPORTS)/6_eco_ends.txt))

eco-checks: eco-build $(if $(filter acq_top,$(ECO_LEVEL)),$(ECO_OUT)/parasitics/acq_top_slow.spef)
	$(MAKE) --no-print-directory CHECKS=$(ECO_OUT)/checks $(ECO_CHECK_LAYOUTS) \
	  check-scan check-ties check-flat-timing check-flat-shift check-clock-tree check-hold-buffers check-spares \
	  $(if $(filter acq_top,$(ECO_LEVEL)),check-ties-fault)
endif
