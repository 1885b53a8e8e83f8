# LAYOUT TABLE
# Area, cells and power of both levels, for setting one release against another, such as
# make layout-table LAYOUT_BUILD=... LAYOUT_BEFORE=.../layout_table.csv
LAYOUT_BUILD ?= $(BUILD)
LAYOUT_TILE_SIGNOFF ?= $(BUILD)/signoff/acq_tile
LAYOUT_TOP_SIGNOFF ?= $(BUILD)/signoff/acq_top
LAYOUT_OUT ?= $(BUILD)/layout_table
LAYOUT_BEFORE ?=

# The stages between the floor plan and the final database show where each buffer first appears.
LAYOUT_STAGES = 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 6_final

.PHONY: layout-table

layout-table:
	@mkdir -p $(LAYOUT_OUT)/figures
	@set -e; for level in acq_tile acq_top; do for stage in $(LAYOUT_STAGES); do \
	  db=$(LAYOUT_BUILD)/$$level/flow/results/ihp-sg13g2/$$level/base/$$stage.odb; \
	  figures=$(LAYOUT_OUT)/figures/$$level.$$stage; \
	  test -f $$db || { echo "layout-table: $$db is missing"; exit 1; }; \
	  rm -f $$figures.txt; \
	  DB=$$db FIGURES=$$figures.txt $(CHECK_PNR) scripts/layout_table.tcl > $$figures.log 2>&1 \
	    || { tail -5 $$figures.log; echo "layout-table: $$db could not be read"; exit 1; }; \
	done; done
	@python3 scripts/layout_table.py --figures $(LAYOUT_OUT)/figures --build $(LAYOUT_BUILD) \
	  --tile-signoff $(LAYOUT_TILE_SIGNOFF) --top-signoff $(LAYOUT_TOP_SIGNOFF) --out $(LAYOUT_OUT) \
	  $(if $(LAYOUT_BEFORE),--before $(LAYOUT_BEFORE))
