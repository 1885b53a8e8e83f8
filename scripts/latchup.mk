# LATCH-UP RULES LU.c AND LU.c1 AT THE TOP
# The kit's two rules on windows of the top, each window flat on one thread. The rules and
# their layers are read from the kit's deck on every run and written under the build folder.
.PHONY: check-latchup latchup-cost

LATCHUP_GDS ?= $(TOP_RESULTS)/6_final.gds
LATCHUP_JOBS ?= 4
LATCHUP_DIR = $(BUILD)/checks/latchup
LATCHUP = LATCHUP_JOBS=$(LATCHUP_JOBS) $(PYTHON_EXE) scripts/check_latchup.py

check-latchup:
	@mkdir -p $(LATCHUP_DIR)
	@test -f $(LATCHUP_GDS)
	@$(LATCHUP) check $(LATCHUP_GDS) $(LATCHUP_DIR)/top > $(LATCHUP_DIR)/top.log 2>&1; \
	  status=$$?; cat $(LATCHUP_DIR)/top.log; exit $$status

# Single windows of 250, 500 and 1,000 um around the die centre, two side by side, fitted
# against area to forecast the deck on the whole top and the check's wall time.
latchup-cost:
	@mkdir -p $(LATCHUP_DIR)
	@test -f $(LATCHUP_GDS)
	@$(LATCHUP) cost $(LATCHUP_GDS) $(LATCHUP_DIR)/cost > $(LATCHUP_DIR)/cost.log 2>&1; \
	  status=$$?; cat $(LATCHUP_DIR)/cost.log; exit $$status
