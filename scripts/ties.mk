# TIE CELLS
# Each level's latest database against the flow's two bounds. A bound that is not set fails.
TIES_RUN = TIE_MAX_FANOUT="$(TIE_MAX_FANOUT)" TIE_MAX_DISTANCE="$(TIE_MAX_DISTANCE)" $(CHECK_PNR) scripts/check_ties.tcl

.PHONY: check-ties check-ties-fault
CHECK_NAMES += ties

check-ties:
	@mkdir -p $(CHECKS)
	@failed=0; for level in tile top; do \
	  if [ $$level = tile ]; then db=$(CHECK_TILE_DB); else db=$(CHECK_TOP_DB); fi; \
	  report=; if [ $$level = top ]; then report=$(CHECK_TOP_CHANGE_REPORT); fi; \
	  echo "     $$db"; DB=$$db CHANGE_REPORT=$$report $(TIES_RUN) > $(CHECKS)/ties_$$level.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|      )|rror" $(CHECKS)/ties_$$level.log; \
	  grep -q "^PASS acq_$$level ties" $(CHECKS)/ties_$$level.log || failed=1; \
	done; [ $$failed -eq 0 ]

# The rail and fanout faults are planted in the tile. The rail fault takes one load from a tie,
# and the fanout fault removes the ties that it empties, so that each breaks its own rule alone.
# The unloaded fault empties a tie of the top far from any spare, with a change's report read
# where there is one, so that the ties that a change frees hide no other.
check-ties-fault:
	@mkdir -p $(CHECKS)
	@! DB=$(CHECK_TILE_DB) FAULT=tests/faults/tie_rail.tcl $(TIES_RUN) > $(CHECKS)/ties_rail_fault.log 2>&1
	@grep "^fault:" $(CHECKS)/ties_rail_fault.log
	$(call seen_failing,$(CHECKS)/ties_rail_fault.log,^FAIL acq_tile inputs on supply nets)
	@! DB=$(CHECK_TILE_DB) FAULT=tests/faults/tie_fanout.tcl $(TIES_RUN) > $(CHECKS)/ties_fanout_fault.log 2>&1
	@grep "^fault:" $(CHECKS)/ties_fanout_fault.log
	$(call seen_failing,$(CHECKS)/ties_fanout_fault.log,^FAIL acq_tile tie fanout)
	@! DB=$(CHECK_TOP_DB) CHANGE_REPORT=$(CHECK_TOP_CHANGE_REPORT) FAULT=tests/faults/tie_unloaded.tcl $(TIES_RUN) \
	  > $(CHECKS)/ties_unloaded_fault.log 2>&1
	@grep "^fault:" $(CHECKS)/ties_unloaded_fault.log
	$(call seen_failing,$(CHECKS)/ties_unloaded_fault.log,^FAIL acq_top unloaded ties)
