# SPARE CELLS
# Share of the cell area and reach of the spare groups at both levels, from each level's own
# settings.
.PHONY: check-spares check-spares-fault
CHECK_NAMES += spares
SPARE_SHARE = SPARE_SHARE_MIN=1 SPARE_SHARE_MAX=2
spare_pitch = $(shell sed -n 's/^export SPARE_PITCH = //p' flow/$(1)/config.mk)

check-spares:
	@mkdir -p $(CHECKS)
	@failed=0; for level in tile top; do \
	  if [ $$level = tile ]; then db=$(CHECK_TILE_DB); pitch=$(call spare_pitch,acq_tile); \
	  else db=$(CHECK_TOP_DB); pitch=$(call spare_pitch,acq_top); fi; \
	  echo "     $$db"; DB=$$db SPARE_PITCH=$$pitch $(SPARE_SHARE) $(CHECK_PNR) scripts/check_spares.tcl \
	    > $(CHECKS)/spares_$$level.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|      )|rror" $(CHECKS)/spares_$$level.log; \
	  grep -q "^FAIL" $(CHECKS)/spares_$$level.log && failed=1; \
	  grep -q "^PASS acq_$$level spare reach" $(CHECKS)/spares_$$level.log || failed=1; \
	done; [ $$failed -eq 0 ]

# Every other group of the tile is taken out, so that logic lies out of reach.
check-spares-fault:
	@mkdir -p $(CHECKS)
	@! DB=$(CHECK_TILE_DB) SPARE_PITCH=$(call spare_pitch,acq_tile) $(SPARE_SHARE) FAULT=tests/faults/spare_groups.tcl \
	  $(CHECK_PNR) scripts/check_spares.tcl > $(CHECKS)/spares_fault.log 2>&1
	@grep "^fault:" $(CHECKS)/spares_fault.log
	$(call seen_failing,$(CHECKS)/spares_fault.log,^FAIL acq_tile spare reach)
