# TOOLS
export OPENROAD_EXE = /usr/local/bin/laypnr
export NUM_CORES = 8
SYNTHESIS_TOOL = gatesyn
EQUIVALENCE_TOOL = eqcheck
# Settings of the place-and-route tool's own, sourced by the top's global-route step
export ROUTER_SETTINGS_TCL = $(abspath tools/router_settings.tcl)
# The detailed route of a metal-only change, sourced by its stage
export ECO_ROUTE_TCL = $(abspath tools/eco_route.tcl)
PNR = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)
TOOL_VERSIONS = $(SYNTHESIS_TOOL) --version; $(OPENROAD_EXE) -version; $(EQUIVALENCE_TOOL) --version

# SYNTHESIS
# $(1) design, $(2) output folder. Inputs come through the environment (tools/synth.tcl).
define synthesize
	mkdir -p $(2)
	DESIGN_NAME=$(1) SYNTH_DIR=$(2) DESIGN_HOME=$(abspath designs) $(SYNTHESIS_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || (tail -20 $(2)/synth.log; exit 1)
	! grep -m 5 'SDC-002' $(2)/synth.log
	grep -E '^(Note|Warning|Error)' $(2)/synth.log | grep -v BASE- || true
endef

# EQUIVALENCE
# $(1) design, $(2) folder, $(3) netlist, $(4) RTL files, $(5) synthesis stages, $(6) libraries.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Scan is held off and the scan outputs are taken off both sides.
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTHESIS_TOOL) ref --top $(1) $(foreach lib,$(6),--lib $(lib)) --remove-port scan_out \
	  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	perl -0pe 's/(module $(1) \([^;]*?)\bscan_out,\s*/$$1/s; s/(module $(1) \([^;]*?),\s*scan_out\s*\)/$$1)/s; \
	  s/\boutput(\s*\[\d+:0\])?\s*scan_out;/wire$$1 scan_out;/' $(3) > $(2)/in/net.v
	cp -r $(5) $(2)/in/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@LIBS@|$(foreach lib,$(6),'$(abspath $(lib))',)|' \
	    tools/equivalence.yaml | sed -e 's|,\]|]|' > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIVALENCE_TOOL) --config job.yaml > check.log 2>&1; status=$$?; \
	  tail -5 check.log; exit $$status
endef
