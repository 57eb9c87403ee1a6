# HAND-OFF VIEWS
# The logs and stamps of the sessions stay in runs/, apart from the views.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_RUNS = $(HANDOFF)/runs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff_views.tcl flow/read_platform.tcl tools/layout_hooks.tcl

handoff_files = $(foreach name,$(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1).$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc),$(HANDOFF)/$(1)/$(name))

.PHONY: views test-views-check

views: $(call handoff_files,mcw_plane) $(call handoff_files,mcw_top)
	$(PYTHON) checks/check_views.py --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  $(HANDOFF)/mcw_plane $(HANDOFF)/mcw_top

# One session of the router on a level's routed database
# $(1) design, $(2) SDC, $(3) log name, $(4) more settings
handoff_session = $(call run_layout,$(1),$(HANDOFF_RUNS)/$(1),flow/handoff_views.tcl,$(2),$(3),\
  FINAL_DB=$(HANDOFF_DB_$(1)) HANDOFF_DIR=$(HANDOFF)/$(1) $(HANDOFF_SETTINGS_$(1)) $(4))

HANDOFF_DB_mcw_plane = $(PLANE)/6_final.odb
HANDOFF_DB_mcw_top = $(TOP)/6_final.odb
HANDOFF_SETTINGS_mcw_top = PLANE_VIEWS=$(PLANE_VIEWS)

# One level's rules
# $(1) design, $(2) its build folder, $(3) its SDC, $(4) more inputs
define handoff_level
$(HANDOFF_RUNS)/$(1)/views.stamp: $(2)/6_final.odb $(4) FORCE
	@flow/stamp.sh $$@ $(2)/6_final.odb $(3) $(HANDOFF_SCRIPTS) $(4) -- "VT=$(SYNTH_VT)" "SETTINGS=$$(HANDOFF_SETTINGS_$(1))"

# The timing views take the constraints without their driving cells.
$(HANDOFF_RUNS)/$(1)/timing_view.sdc: $(3)
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF_RUNS)/$(1)/views.stamp
	$$(call handoff_session,$(1),$(3),lef,VIEW=lef)

$(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1).%.spef: $(HANDOFF_RUNS)/$(1)/views.stamp $(HANDOFF_RUNS)/$(1)/timing_view.sdc
	$$(call handoff_session,$(1),$(HANDOFF_RUNS)/$(1)/timing_view.sdc,corner_$$*,VIEW=corner VIEW_CORNER=$$* SIGNOFF_MODE=func)

# Each mode's constraints are resolved on the slow corner's wires.
$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF_RUNS)/$(1)/views.stamp $(HANDOFF)/$(1)/$(1).SS.spef
	$$(call handoff_session,$(1),$(3),mode_$$*,VIEW=mode SIGNOFF_MODE=$$*)

$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_level,mcw_plane,$(PLANE),$(PLANE_SDC),))

# The top's sessions read the plane's own views, the ones it was built with.
$(eval $(call handoff_level,mcw_top,$(TOP),$(TOP_SDC),flow/top/read_plane.tcl flow/top/layer_rc.tcl \
  $(PLANE_VIEWS)/mcw_plane.lef $(foreach corner,$(HANDOFF_CORNERS),$(PLANE_VIEWS)/mcw_plane_$(corner).lib)))

# The view check must name every fault of this hand-off.
test-views-check:
	@mkdir -p $(BUILD)/flow
	@$(PYTHON) checks/check_views.py --corners "SS FF" --modes "func shift" \
	  tests/cases/handoff_bad/mcw_plane > $(BUILD)/flow/handoff_bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/flow/handoff_bad.log; \
	  for fault in "mcw_plane.gds: no GDS header" \
	    "mcw_plane_SS.lib: no pin wr_valid" "mcw_plane_SS.lib: pin ghost_out is not in the abstract" \
	    "mcw_plane_FF.lib: missing or empty" "mcw_plane.SS.spef: no D_NET" \
	    "mcw_plane.v: no module mcw_plane" "mcw_plane.func.sdc: sources" \
	    "mcw_plane.shift.sdc: scan_en held at 0, shift needs 1"; do \
	    grep -qF "$$fault" $(BUILD)/flow/handoff_bad.log || { echo "missed: $$fault"; exit 1; }; \
	  done; [ $$status -ne 0 ] && echo "test-views-check: every fault named"
