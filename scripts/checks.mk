CHECKS = $(BUILD)/checks
CHECK_THREADS = 2
CHECK_PNR = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(CHECK_THREADS)
NETLIST_HOOK = tools/netsim.sh
SIMULATOR_HOOK ?= tools/simulate.sh

# INPUTS
# Each level's latest database of the flow, unless one is named on the command line, such as
# make check-flat-timing CHECK_TILE_DB=... CHECK_TILE_VIEWS=...
latest_stage = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_3_fillcell.odb 5_2_route.odb 5_1_grt.odb 4_cts.odb)) $(1)/3_place.odb)
CHECK_TILE_DB ?= $(call latest_stage,$(TILE_RESULTS))
CHECK_TOP_DB ?= $(call latest_stage,$(TOP_RESULTS))
# The report of a change whose layout CHECK_TOP_DB is, naming the ties that it frees
CHECK_TOP_CHANGE_REPORT ?=
CHECK_TILE_PLACEMENT ?= $(TILE_RESULTS)/3_3_place_gp.odb
CHECK_TILE_VIEWS ?= $(TILE_VIEWS)
CHECK_RC ?= $(PLATFORM_DIR)/setRC.tcl
CHECK_TILE_SIGNOFF ?=
CHECK_TOP_SIGNOFF ?=
CHECK_BENCH_RUN ?= workload

# Flat timing reads each corner's parasitics as sign-off does: the tile's scaled copies beside
# its views, and the top's from top-parasitics or from CHECK_TOP_PARASITICS, a folder of
# acq_top_slow.spef and the like, such as a hand-off's acq_top. CHECK_TILE_SPEF and
# CHECK_TOP_SPEF, or CHECK_TILE_SPEF_slow and the like, name other files for every corner or
# for one, such as the nominal extraction, and their scale is then not judged. A level that is
# not routed in the build folder and has no folder named is timed on the placement's estimate.
CHECK_TOP_PARASITICS ?= $(TOP_PARASITICS)
CHECK_TILE_SPEF ?=
CHECK_TOP_SPEF ?=
check_tile_given = $(or $(CHECK_TILE_SPEF_$(1)),$(CHECK_TILE_SPEF))
check_top_given = $(or $(CHECK_TOP_SPEF_$(1)),$(CHECK_TOP_SPEF))
CHECK_TILE_ROUTED = $(or $(filter-out $(TILE_VIEWS),$(CHECK_TILE_VIEWS)),$(wildcard $(TILE_RESULTS)/6_final.spef))
CHECK_TOP_ROUTED = $(or $(filter-out $(TOP_PARASITICS),$(CHECK_TOP_PARASITICS)),$(wildcard $(TOP_RESULTS)/6_final.spef))
check_top_copy = $(if $(CHECK_TOP_ROUTED),$(if $(call check_top_given,$(1)),,$(CHECK_TOP_PARASITICS)/acq_top_$(1).spef))
CHECK_TOP_COPIES = $(filter $(TOP_CORNER_SPEFS),$(foreach corner,slow typ fast,$(call check_top_copy,$(corner))))

KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(foreach sram,$(SRAMS),$(KIT_MODELS)/sg13g2_sram/verilog/$(sram).v)

.PHONY: checks checks-faults check-timing-sessions \
        check-scan check-scan-fault check-unknowns check-unknowns-fault \
        check-flat-timing check-flat-timing-fault check-flat-shift check-flat-shift-fault \
        check-clock-tree check-clock-tree-fault \
        check-outline check-outline-fault check-hold-buffers check-hold-buffers-fault \
        check-ir-drop check-ir-drop-fault check-stage-margins check-stage-margins-fault \
        check-rc-compare check-rc-compare-fault check-period check-period-fault

CHECK_NAMES = scan unknowns flat-timing flat-shift clock-tree outline hold-buffers ir-drop stage-margins rc-compare period

# Every check runs, and the count of failed ones comes last.
checks:
	@failed=0; for name in $(CHECK_NAMES); do \
	  echo "== check-$$name"; $(MAKE) --no-print-directory check-$$name || failed=$$((failed + 1)); \
	done; echo "$$failed of $(words $(CHECK_NAMES)) checks failed"; [ $$failed -eq 0 ]

checks-faults:
	@failed=0; for name in $(CHECK_NAMES); do \
	  echo "== check-$$name-fault"; $(MAKE) --no-print-directory check-$$name-fault || failed=$$((failed + 1)); \
	done; echo "$$failed of $(words $(CHECK_NAMES)) planted faults went unseen"; [ $$failed -eq 0 ]

# A planted fault must make its check fail with the named line.
# $(1) log, $(2) the line that the fault must cause.
define seen_failing
	@grep "^FAIL" $(1) | head -8
	@grep -q "$(2)" $(1) && echo "PASS the planted fault fails the check ($(1))" || \
	  { echo "FAIL the planted fault did not fail the check as expected ($(1))"; exit 1; }
endef

# CLOCK PERIOD IN ONE PLACE
# Each level's period stands in its design file. A period of the 140 MHz grade left in a tracked
# file outside run records and release notes fails.
check-period:
	@python3 scripts/check_period.py

check-period-fault:
	@mkdir -p $(CHECKS)
	@tests/faults/period_left.sh $(CHECKS)/period_fault

# SCAN SHIFT ON THE NETLISTS
SCAN_RUN = PNR="$(CHECK_PNR)" NETSIM=$(NETLIST_HOOK) THREADS=$(CHECK_THREADS) CELL_MODELS="$(CELL_MODELS)" \
           scripts/check_scan.sh

check-scan:
	@$(SCAN_RUN) $(CHECKS)/scan $(CHECK_TILE_DB) $(CHECK_TOP_DB)

check-scan-fault:
	@mkdir -p $(CHECKS)
	@! FAULT=tests/faults/scan_clock_gate.tcl $(SCAN_RUN) $(CHECKS)/scan_fault $(CHECK_TILE_DB) > $(CHECKS)/scan_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/scan_fault.log,^FAIL tile chain)

# UNKNOWN OUTPUTS OF THE RTL AFTER RESET
check-unknowns:
	@SIMULATOR_HOOK=$(SIMULATOR_HOOK) scripts/check_unknowns.sh $(CHECKS)/unknowns rtl $(CHECK_BENCH_RUN)

check-unknowns-fault:
	@rm -rf $(CHECKS)/unknowns_fault_rtl && mkdir -p $(CHECKS) && cp -r rtl $(CHECKS)/unknowns_fault_rtl
	@sed -i -f tests/faults/unknowns_queue_reset.sed $(CHECKS)/unknowns_fault_rtl/detection_queue.sv
	@! cmp -s rtl/detection_queue.sv $(CHECKS)/unknowns_fault_rtl/detection_queue.sv
	@! SIMULATOR_HOOK=$(SIMULATOR_HOOK) scripts/check_unknowns.sh $(CHECKS)/unknowns_fault \
	  $(CHECKS)/unknowns_fault_rtl $(CHECK_BENCH_RUN) > $(CHECKS)/unknowns_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/unknowns_fault.log,^FAIL det_valid)

# FLAT TIMING AND CLOCK TREE
# One session per corner and level, shared by both checks.
timing_spefs = SCALE_$(1)=$(SPEF_SCALE_$(1)) \
               TILE_SPEF_$(1)=$(call check_tile_given,$(1)) TOP_SPEF_$(1)=$(call check_top_given,$(1)) \
               TILE_SCALED_$(1)=$(if $(CHECK_TILE_ROUTED),$(CHECK_TILE_VIEWS)/$(1).spef) \
               TOP_SCALED_$(1)=$(if $(CHECK_TOP_ROUTED),$(CHECK_TOP_PARASITICS)/acq_top_$(1).spef)
TIMING_SETTINGS = PNR="$(CHECK_PNR)" RC=$(CHECK_RC) TILE_VIEWS=$(CHECK_TILE_VIEWS) \
                  LIBS_slow="$(SLOW_LIBS)" LIBS_fast="$(FAST_LIBS)" LIBS_typ="$(TYP_LIBS)" \
                  $(call timing_spefs,slow) $(call timing_spefs,fast) $(call timing_spefs,typ)
TIMING_RUN = $(TIMING_SETTINGS) scripts/time_levels.sh

check-timing-sessions check-flat-shift check-flat-timing-fault check-clock-tree-fault check-flat-shift-fault: \
  $(CHECK_TOP_COPIES)

check-timing-sessions:
	@echo "tile $(CHECK_TILE_DB)"
	@echo "top  $(CHECK_TOP_DB)"
	@$(TIMING_RUN) $(CHECKS)/timing $(CHECK_TILE_DB) $(CHECK_TOP_DB)

check-flat-timing: check-timing-sessions
	@python3 scripts/judge_timing.py $(CHECKS)/timing flat

check-clock-tree: check-timing-sessions
	@python3 scripts/judge_timing.py $(CHECKS)/timing clock

# The same run gives the tile its nominal extraction at the slow corner, in place of the copy
# scaled for that corner, which the corner's parasitics line must catch.
check-flat-timing-fault:
	@mkdir -p $(CHECKS)
	@test -f $(CHECK_TILE_VIEWS)/typ.spef
	@TILE_FAULT=tests/faults/flat_timing_slow_buffers.tcl $(TIMING_SETTINGS) \
	  TILE_SPEF_slow= TILE_SCALED_slow=$(CHECK_TILE_VIEWS)/typ.spef \
	  scripts/time_levels.sh $(CHECKS)/timing_fault $(CHECK_TILE_DB) $(CHECK_TOP_DB) > $(CHECKS)/timing_fault.log 2>&1
	@! python3 scripts/judge_timing.py $(CHECKS)/timing_fault flat > $(CHECKS)/flat_timing_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/flat_timing_fault.log,^FAIL slow setup flat)
	$(call seen_failing,$(CHECKS)/flat_timing_fault.log,^FAIL slow parasitics)

check-clock-tree-fault:
	@mkdir -p $(CHECKS)
	@TOP_FAULT=tests/faults/clock_tree_slow_trunk.tcl $(TIMING_RUN) $(CHECKS)/clock_fault \
	  $(CHECK_TILE_DB) $(CHECK_TOP_DB) > $(CHECKS)/clock_fault.log 2>&1
	@grep "^fault:" $(CHECKS)/clock_fault/top.netlist.log
	@! python3 scripts/judge_timing.py $(CHECKS)/clock_fault clock > $(CHECKS)/clock_tree_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/clock_tree_fault.log,^FAIL insertion)

# FLAT TIMING IN SHIFT MODE
# Both levels flat with the top's constraints in shift mode, setup at the slow corner and hold
# at the fast one, with the worst path through the tiles' scan pins on each side. Sessions of
# their own, since the tile's views and the clock figures are func mode's.
check-flat-shift:
	@echo "tile $(CHECK_TILE_DB)"
	@echo "top  $(CHECK_TOP_DB)"
	@status=0; MODE=shift $(TIMING_RUN) $(CHECKS)/timing_shift $(CHECK_TILE_DB) $(CHECK_TOP_DB) || status=1; \
	  python3 scripts/judge_timing.py $(CHECKS)/timing_shift shift || status=1; exit $$status

check-flat-shift-fault:
	@mkdir -p $(CHECKS)
	@MODE=shift TOP_FAULT=tests/faults/flat_shift_slow_entry.tcl $(TIMING_RUN) $(CHECKS)/timing_shift_fault \
	  $(CHECK_TILE_DB) $(CHECK_TOP_DB) > $(CHECKS)/timing_shift_fault.log 2>&1
	@grep "^fault:" $(CHECKS)/timing_shift_fault/top.netlist.log
	@! python3 scripts/judge_timing.py $(CHECKS)/timing_shift_fault shift > $(CHECKS)/flat_shift_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/flat_shift_fault.log,^FAIL slow setup tile scan entry)

# OUTLINES
# The tile is held to its floor plan at global placement, where its utilization is defined,
# and the top to its outline and channels on its latest database.
OUTLINE_RUN = $(CHECK_PNR) scripts/check_floorplan.tcl
TILE_VARS = $(TILE)/flow/objects/ihp-sg13g2/acq_tile/base/vars.tcl
TOP_VARS = $(TOP)/flow/objects/ihp-sg13g2/acq_top/base/vars.tcl

check-outline:
	@$(TILE_FLOW) vars > /dev/null
	@$(TOP_FLOW) vars > /dev/null
	@mkdir -p $(CHECKS)
	@failed=0; \
	DB=$(CHECK_TILE_PLACEMENT) FLOW_VARS=$(TILE_VARS) $(OUTLINE_RUN) > $(CHECKS)/outline_tile.log 2>&1 || failed=1; \
	grep -E "^(pass|FAIL)  |^      " $(CHECKS)/outline_tile.log | sed 's/^/tile /'; \
	DB=$(CHECK_TOP_DB) FLOW_VARS=$(TOP_VARS) $(OUTLINE_RUN) > $(CHECKS)/outline_top.log 2>&1 || failed=1; \
	grep -E "^(pass|FAIL)  " $(CHECKS)/outline_top.log | sed 's/^/top  /'; \
	grep -q "All floor-plan checks passed" $(CHECKS)/outline_tile.log || failed=1; \
	grep -q "All floor-plan checks passed" $(CHECKS)/outline_top.log || failed=1; \
	if [ $$failed -eq 0 ]; then echo "PASS outline of the tile and the top"; \
	else echo "FAIL outline, see $(CHECKS)/outline_*.log"; exit 1; fi

check-outline-fault:
	@$(TOP_FLOW) vars > /dev/null
	@mkdir -p $(CHECKS)
	@! DB=$(CHECK_TOP_DB) FLOW_VARS=$(TOP_VARS) FAULT=tests/faults/outline_channel.tcl $(OUTLINE_RUN) \
	  > $(CHECKS)/outline_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/outline_fault.log,^FAIL  channel)
	@! DB=$(CHECK_TOP_DB) FLOW_VARS=$(TOP_VARS) FAULT=$(TOP_FLOORPLAN_FAULT) $(OUTLINE_RUN) \
	  > $(CHECKS)/outline_slot_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/outline_slot_fault.log,^FAIL  no free run of one site.*{.1730.40$(comma) )

# HOLD BUFFERS
check-hold-buffers:
	@mkdir -p $(CHECKS)
	@failed=0; for level in tile top; do \
	  if [ $$level = tile ]; then db=$(CHECK_TILE_DB); else db=$(CHECK_TOP_DB); fi; \
	  echo "     $$db"; DB=$$db $(CHECK_PNR) scripts/check_hold_buffers.tcl > $(CHECKS)/hold_buffers_$$level.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|      )|rror" $(CHECKS)/hold_buffers_$$level.log; \
	  grep -q "^PASS" $(CHECKS)/hold_buffers_$$level.log || failed=1; \
	done; [ $$failed -eq 0 ]

check-hold-buffers-fault:
	@mkdir -p $(CHECKS)
	@! DB=$(CHECK_TILE_DB) FAULT=tests/faults/hold_buffers_padding.tcl $(CHECK_PNR) scripts/check_hold_buffers.tcl \
	  > $(CHECKS)/hold_buffers_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/hold_buffers_fault.log,^FAIL acq_tile hold buffers)

# IR DROP AGAINST EACH LEVEL'S SHARE
check-ir-drop:
	@python3 scripts/check_ir_drop.py $(BUILD)/signoff acq_tile$(if $(CHECK_TILE_SIGNOFF),=$(CHECK_TILE_SIGNOFF)) \
	  acq_top$(if $(CHECK_TOP_SIGNOFF),=$(CHECK_TOP_SIGNOFF))

check-ir-drop-fault:
	@rm -rf $(CHECKS)/ir_drop_fault && mkdir -p $(CHECKS)/ir_drop_fault/acq_tile
	@cp tests/faults/ir_drop_report.json $(CHECKS)/ir_drop_fault/acq_tile/report.json
	@! python3 scripts/check_ir_drop.py $(CHECKS)/ir_drop_fault acq_tile > $(CHECKS)/ir_drop_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/ir_drop_fault.log,^FAIL acq_tile VDD)

# STAGE MARGINS
# The flow's report of each stage prints its worst setup slack against the level's written
# margin. All six lines must be there, and each slack must reach its margin.
STAGE_REPORTS ?= $(foreach stage,3 4 5,$(TILE)/flow/reports/ihp-sg13g2/acq_tile/base/$(stage)_timing.rpt) \
                 $(foreach stage,3 4 5,$(TOP)/flow/reports/ihp-sg13g2/acq_top/base/$(stage)_timing.rpt)

define judge_margins
	cat $(1) | grep "^setup margin" | awk '{ print } \
	  { slack = $$8; margin = $$11; total++; if (slack + 0 >= margin + 0) met++ } \
	  END { if (total == 6 && met == 6) print "PASS 6 of 6 stage margins met"; \
	        else { printf "FAIL stage margins: %d of 6 met\n", met; exit 1 } }'
endef

check-stage-margins:
	@$(call judge_margins,$(STAGE_REPORTS))

check-stage-margins-fault:
	@mkdir -p $(CHECKS)/stage_fault
	@cat $(STAGE_REPORTS) | grep "^setup margin" \
	  | sed '4s/worst setup slack [-+0-9.]* ns/worst setup slack +0.500 ns/' > $(CHECKS)/stage_fault/margins.txt
	@! $(call judge_margins,$(CHECKS)/stage_fault/margins.txt) > $(CHECKS)/stage_margins_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/stage_margins_fault.log,^FAIL stage margins: 5 of 6)

# GLOBAL ROUTE AGAINST EXTRACTION
# The comparison of flow/rc/rules.mk on the tile's 500 worst paths, and its planted table.
check-rc-compare:
	@$(MAKE) --no-print-directory rc-compare > $(CHECKS)/rc_compare.log 2>&1; status=$$?; \
	  grep -E "^(paths|data delay|worst path|paths beyond)|^  [^ ]+ [0-9.]+ ns against|^(PASS|FAIL)" $(CHECKS)/rc_compare.log; exit $$status

check-rc-compare-fault:
	@$(MAKE) --no-print-directory rc-compare-fault > $(CHECKS)/rc_compare_fault.log 2>&1
	$(call seen_failing,$(CHECKS)/rc_compare_fault.log,^FAIL: global-route delay not within)

