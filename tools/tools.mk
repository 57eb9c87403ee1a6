# TOOL COMMANDS
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck
SYNTH_SCRIPT := tools/synth.tcl
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS

LAYOUT_RUN = $(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# SYNTHESIS
# $(1) top, $(2) results, $(3) RTL, $(4) SDC, $(5) black boxes
define run_synthesis
	@mkdir -p $(2)/logs
	rm -rf $(2)/stages
	DESIGN=$(1) RESULTS_DIR=$(2) SDC_FILE=$(4) RTL_FILES="$(3)" \
	  RTL_BLACKBOX_ARGS="$(foreach box,$(5),-blackbox $(box))" \
	  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(2)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(2)/logs/1_synth.log; exit 1; }
	@grep -A40 "^MODULE COUNTS" $(2)/logs/1_synth.log | sed -n '1,/^$$/p'
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(2)/logs/1_synth.log
endef

# LAYOUT
# $(1) top, $(2) results, $(3) script, $(4) SDC, $(5) log name, $(6) more settings
define run_layout
	@mkdir -p $(2)/logs
	DESIGN=$(1) RESULTS_DIR=$(2) SDC_FILE=$(4) $(6) \
	  $(LAYOUT_RUN) -log $(2)/logs/$(5).log $(3) > /dev/null 2>&1 \
	  || { tail -30 $(2)/logs/$(5).log; exit 1; }
	@grep -E "^(FLOW|CHECK)" $(2)/logs/$(5).log || true
endef

# EQUIVALENCE
# The netlist of the last layout step against the RTL, with scan held off.
# The scan outputs are taken off both sides, since the RTL has no chains.
# $(1) top, $(2) results, $(3) RTL, $(4) scan outputs
define run_equivalence
	rm -rf $(2)/equivalence
	mkdir -p $(2)/equivalence/inputs $(2)/logs
	$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach port,$(4),--remove-port $(port)) -o $(2)/equivalence/inputs/reference.v $(3) \
	  > $(2)/logs/equivalence_ref.log 2>&1 || { tail -20 $(2)/logs/equivalence_ref.log; exit 1; }
	tools/netlist_without_ports.tcl $(2)/3_place.v $(2)/equivalence/inputs/netlist.v $(4)
	cp -r $(2)/stages $(2)/equivalence/inputs/stages
	sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))',)|; s|,]|]|" \
	  tools/equivalence.yaml > $(2)/equivalence/job.yaml
	cd $(realpath $(2))/equivalence && $(EQUIV_TOOL) --config job.yaml > ../logs/equivalence_run.log 2>&1; \
	  status=$$?; tail -5 ../logs/equivalence_run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status)"; exit 1; fi
endef

EQUIV_LIBS = $(filter-out %FAKE.lib,$(foreach vt,$(SYNTH_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_*.lib*))) \
             $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
