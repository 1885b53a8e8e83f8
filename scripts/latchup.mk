# LATCH-UP RULES LU.c AND LU.c1 AT THE TOP
# The kit's two rules on windows of the top, each window flat on one thread. The rules and
# their layers are read from the kit's deck on every run and written under the build folder.
.PHONY: check-latchup check-latchup-fault latchup-cost
CHECK_NAMES += latchup

LATCHUP_GDS ?= $(TOP_RESULTS)/6_final.gds
LATCHUP_JOBS ?= 4
LATCHUP_DIR = $(BUILD)/checks/latchup
LATCHUP = LATCHUP_JOBS=$(LATCHUP_JOBS) $(PYTHON_EXE) scripts/check_latchup.py
LATCHUP_FAULT = $(PYTHON_EXE) tests/faults/latchup_tie_contacts.py

check-latchup:
	@mkdir -p $(LATCHUP_DIR)
	@test -f $(LATCHUP_GDS)
	@$(LATCHUP) check $(LATCHUP_GDS) $(LATCHUP_DIR)/top > $(LATCHUP_DIR)/top.log 2>&1; \
	  status=$$?; cat $(LATCHUP_DIR)/top.log; exit $$status

# Each fault removes the tie contacts between two butted cells of the top's rows and must
# give markers of its rule on that stretch and nowhere else on the die.
# $(1) rule, $(2) name, $(3) point near which the stretch is chosen
define latchup_fault
	@$(LATCHUP_FAULT) plant $(1) $(LATCHUP_GDS) $(LATCHUP_DIR)/fault_$(2).gds $(LATCHUP_DIR)/fault_$(2).place --near $(3)
	@! $(LATCHUP) check $(LATCHUP_DIR)/fault_$(2).gds $(LATCHUP_DIR)/fault_$(2) > $(LATCHUP_DIR)/fault_$(2).log 2>&1
	@$(LATCHUP_FAULT) judge $(LATCHUP_DIR)/fault_$(2).place $(LATCHUP_DIR)/fault_$(2).log >> $(LATCHUP_DIR)/fault_$(2).log || true
	$(call seen_failing,$(LATCHUP_DIR)/fault_$(2).log,^seen $(1) at the planted place)
endef

check-latchup-fault:
	@mkdir -p $(LATCHUP_DIR)
	@test -f $(LATCHUP_GDS)
	$(call latchup_fault,LU.c,nwell_tie,1730.64 500)
	$(call latchup_fault,LU.c1,substrate_tie,1730.64 1300)

# Single windows of 250, 500 and 1,000 um around the die centre, two side by side, fitted
# against area to forecast the deck on the whole top and the check's wall time.
latchup-cost:
	@mkdir -p $(LATCHUP_DIR)
	@test -f $(LATCHUP_GDS)
	@$(LATCHUP) cost $(LATCHUP_GDS) $(LATCHUP_DIR)/cost > $(LATCHUP_DIR)/cost.log 2>&1; \
	  status=$$?; cat $(LATCHUP_DIR)/cost.log; exit $$status
