# SLEW AT THE TILE INPUT PINS
# Another routed top is measured with make tile-pin-slew PIN_SLEW_DB=... PIN_SLEW_SPEF=...
# PIN_SLEW_OUT=... The inputs are not prerequisites, so that a measurement never starts a
# build of the top.
PIN_SLEW_DB ?= $(TOP_RESULTS)/6_final.odb
PIN_SLEW_SPEF ?= $(TOP_RESULTS)/6_final.spef
PIN_SLEW_VIEWS ?= $(TILE_VIEWS)
PIN_SLEW_OUT ?= $(BUILD)/tile_pin_slew

.PHONY: tile-pin-slew

tile-pin-slew:
	$(if $(and $(CHECK_PNR),$(RC_SLOW_SCALE),$(TOP_SDC),$(TILE_VIEWS)),,$(error tile-pin-slew needs CHECK_PNR, RC_SLOW_SCALE, TOP_SDC and TILE_VIEWS))
	@for file in $(PIN_SLEW_DB) $(PIN_SLEW_SPEF) $(PIN_SLEW_VIEWS)/acq_tile_slow.lib $(SLOW_LIBS) $(TOP_SDC); do \
	  test -r $$file || { echo "tile-pin-slew: cannot read $$file"; exit 1; }; done
	mkdir -p $(PIN_SLEW_OUT)
	rm -f $(PIN_SLEW_OUT)/tile_pin_slew.txt $(PIN_SLEW_OUT)/tile_pin_slew.csv
# Sign-off's slow corner takes the nominal capacitance scaled by RC_SLOW_SCALE.
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(RC_SLOW_SCALE) PF/' $(PIN_SLEW_SPEF) > $(PIN_SLEW_OUT)/slow.spef
	@grep -q '^\*C_UNIT $(RC_SLOW_SCALE) PF' $(PIN_SLEW_OUT)/slow.spef \
	  || { echo "tile-pin-slew: $(PIN_SLEW_SPEF) has no line *C_UNIT 1 PF to scale"; exit 1; }
	SIGNOFF_MODE=func DB=$(PIN_SLEW_DB) SPEF=$(PIN_SLEW_OUT)/slow.spef SDC=$(TOP_SDC) \
	  LIBERTY="$(SLOW_LIBS)" TILE_LIBERTY=$(PIN_SLEW_VIEWS)/acq_tile_slow.lib \
	  REPORT=$(PIN_SLEW_OUT)/tile_pin_slew.txt CSV=$(PIN_SLEW_OUT)/tile_pin_slew.csv \
	  $(CHECK_PNR) scripts/tile_pin_slew.tcl > $(PIN_SLEW_OUT)/tile_pin_slew.log 2>&1 \
	  || { tail -20 $(PIN_SLEW_OUT)/tile_pin_slew.log; exit 1; }
	@cat $(PIN_SLEW_OUT)/tile_pin_slew.txt
