# Threads for every tool run; the results do not depend on it.
THREADS ?= 4

BUILD := build
PLATFORM_DIR := $(BUILD)/platform/asap7
PLATFORM_READY := $(PLATFORM_DIR)/.ready

# Vt flavours: the first gives flops and clock gates, the others logic.
SYNTH_VT ?= LVT RVT

PLANE := $(BUILD)/mcw_plane
TOP := $(BUILD)/mcw_top
PLANE_UNITS := plane cell_writer release_window credit_bank slot_queue cell_reader \
               secded_encoder secded_decoder sram_256x64 sram_256x32 clock_gate
PLANE_RTL ?= rtl/mcw_secded_pkg.sv $(foreach unit,$(PLANE_UNITS),rtl/mcw_$(unit).sv)
TOP_RTL ?= $(wildcard rtl/*_pkg.sv) $(filter-out rtl/%_pkg.sv,$(wildcard rtl/*.sv))
PLANE_SDC := constraints/mcw_plane.sdc
TOP_SDC := constraints/mcw_top.sdc

LAYOUT_COMMON := flow/read_platform.tcl
PLANE_FLOORPLAN_SCRIPTS := flow/plane/floorplan.tcl flow/plane/macros.tcl flow/plane/pins.tcl \
                           flow/plane/grid.tcl flow/plane/scan_swap.tcl $(LAYOUT_COMMON)
PLANE_PLACE_SCRIPTS := flow/plane/place.tcl flow/plane/scan_stitch.tcl flow/layout_checks.tcl $(LAYOUT_COMMON)
PLANE_VIEW_SCRIPTS := flow/plane/views.tcl $(LAYOUT_COMMON)

export PLATFORM_DIR SYNTH_VT THREADS

.PHONY: all platform synth-plane floorplan-plane place-plane views-plane picture-plane synth-top \
        equivalence-plane check-floorplan check-floorplan-plane check-macros ci test-layout-checks clean FORCE
.DELETE_ON_ERROR:

all: place-plane views-plane

include tools/tools.mk
-include flow/top.mk

# PLATFORM
platform: $(PLATFORM_READY)

$(BUILD)/platform.stamp: FORCE
	@flow/stamp.sh $@ flow/setup_platform.sh -- "FLOW_HOME=$(FLOW_HOME)"

$(PLATFORM_READY): $(BUILD)/platform.stamp
	flow/setup_platform.sh $(PLATFORM_DIR)
	cp $< $@

# SYNTHESIS
synth-plane: $(PLANE)/1_synth.v
synth-top: $(TOP)/1_synth.v

# A stage reruns when the content of its inputs changes, never on a date
# alone: each stamp is rewritten only when their sums or settings differ.
$(PLANE)/synth.stamp: $(PLATFORM_READY) FORCE
	@flow/stamp.sh $@ $(PLANE_RTL) $(PLANE_SDC) $(SYNTH_SCRIPT) -- "VT=$(SYNTH_VT)" "RTL=$(PLANE_RTL)"

$(TOP)/synth.stamp: $(PLATFORM_READY) FORCE
	@flow/stamp.sh $@ $(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) -- "VT=$(SYNTH_VT)" "RTL=$(TOP_RTL)"

$(PLANE)/1_synth.v: $(PLANE)/synth.stamp
	$(call run_synthesis,mcw_plane,$(PLANE),$(PLANE_RTL),$(PLANE_SDC),)

# The top takes the plane as a hardened block.
$(TOP)/1_synth.v: $(TOP)/synth.stamp
	$(call run_synthesis,mcw_top,$(TOP),$(TOP_RTL),$(TOP_SDC),mcw_plane)

# PLANE LAYOUT
floorplan-plane: $(PLANE)/2_floorplan.odb
place-plane: $(PLANE)/3_place.odb $(PLANE)/place.png
views-plane: $(PLANE)/views/mcw_plane.lef $(foreach corner,SS TT FF,$(PLANE)/views/mcw_plane_$(corner).lib)

$(PLANE)/floorplan.stamp: $(PLANE)/1_synth.v FORCE
	@flow/stamp.sh $@ $(PLANE)/1_synth.v $(PLANE_SDC) $(PLANE_FLOORPLAN_SCRIPTS) -- "VT=$(SYNTH_VT)"

$(PLANE)/2_floorplan.odb: $(PLANE)/floorplan.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/floorplan.tcl,$(PLANE_SDC),2_floorplan)

$(PLANE)/place.stamp: $(PLANE)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $(PLANE)/2_floorplan.odb $(PLANE_SDC) $(PLANE_PLACE_SCRIPTS) -- "VT=$(SYNTH_VT)"

$(PLANE)/3_place.odb: $(PLANE)/place.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/place.tcl,$(PLANE_SDC),3_place)

# Each corner's timing view is written in a session of its own, from the
# constraints without their driving cells, since a driver on the clock port
# would be counted into every arc.
$(PLANE)/views/view.sdc: $(PLANE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PLANE)/views.stamp: $(PLANE)/3_place.odb $(PLANE)/views/view.sdc FORCE
	@flow/stamp.sh $@ $(PLANE)/3_place.odb $(PLANE)/views/view.sdc $(PLANE_VIEW_SCRIPTS)

$(PLANE)/views/mcw_plane.lef: $(PLANE)/views.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/views.tcl,$(PLANE)/views/view.sdc,views_lef,VIEW=lef)

$(PLANE)/views/mcw_plane_%.lib: $(PLANE)/views.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/views.tcl,$(PLANE)/views/view.sdc,views_$*,VIEW=$* VIEW_CORNER=$*)

# PICTURE
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

picture-plane: $(PLANE)/place.png

$(PLANE)/place.png: $(PLANE)/3_place.odb flow/picture.tcl
	PICTURE_DEF=$(PLANE)/3_place.def PICTURE=$@ $(PICTURE_RUN) flow/picture.tcl \
	  > $(PLANE)/logs/picture.log 2>&1 || { tail -20 $(PLANE)/logs/picture.log; exit 1; }

# CHECKS
equivalence-plane: $(PLANE)/3_place.v
	$(call run_equivalence,mcw_plane,$(PLANE),$(PLANE_RTL),scan_out)

check-floorplan: check-floorplan-plane $(if $(wildcard $(TOP)/3_place.def),check-floorplan-top)

check-floorplan-plane: $(PLANE)/3_place.odb
	python3 checks/check_floorplan.py $(PLANE)

check-macros:
	checks/check_withdrawn_macro.sh $(wildcard $(PLANE)/*.v $(PLANE)/*.def $(TOP)/*.v $(TOP)/*.def)

$(PLANE)/3_place.v: $(PLANE)/3_place.odb

ci:
	flow/ci.sh

# The layout checks must stop a stage on each fault of this case.
test-layout-checks: $(PLANE)/3_place.odb
	@mkdir -p $(BUILD)/flow
	$(LAYOUT_RUN) tests/cases/bad_layout.tcl > $(BUILD)/flow/bad_layout.log 2>&1; \
	  status=$$?; grep "^CHECK" $(BUILD)/flow/bad_layout.log | cut -c1-120; \
	  for check in "matches nothing" "unconstrained" "overlaps" "unconnected" "supplies: FAIL VDD"; do \
	    grep -q "$$check" $(BUILD)/flow/bad_layout.log || { echo "missed: $$check"; exit 1; }; \
	  done; [ $$status -ne 0 ]

clean:
	rm -rf $(PLANE) $(TOP)

FORCE:
