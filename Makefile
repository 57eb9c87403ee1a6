# Threads for every tool run. The clock tree and what follows it come out
# differently with another count, so the back end's stamps record it.
THREADS ?= 8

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

LAYOUT_COMMON := flow/read_platform.tcl tools/layout_hooks.tcl
PLANE_FLOORPLAN_SCRIPTS := flow/plane/floorplan.tcl flow/plane/macros.tcl flow/plane/pins.tcl \
                           flow/plane/grid.tcl flow/plane/scan_swap.tcl $(LAYOUT_COMMON)
PLANE_PLACE_SCRIPTS := flow/plane/place.tcl flow/plane/scan_stitch.tcl flow/spare_cells.tcl flow/layout_checks.tcl \
                       $(LAYOUT_COMMON)
PLANE_BACK_COMMON := flow/plane/corners.tcl flow/plane/report.tcl tools/layout_hooks.tcl
PLANE_CTS_SCRIPTS := flow/plane/cts.tcl flow/plane/sram_clocks.tcl flow/clock_moves.tcl flow/scan_reorder.tcl flow/layout_checks.tcl $(PLANE_BACK_COMMON)
PLANE_ROUTE_SCRIPTS := flow/plane/route.tcl flow/routed_checks.tcl $(PLANE_BACK_COMMON)
PLANE_ECO_SCRIPTS := flow/plane/eco.tcl flow/routed_checks.tcl flow/eco_record.tcl $(PLANE_BACK_COMMON)
PLANE_FINISH_SCRIPTS := flow/plane/finish.tcl flow/layout_checks.tcl $(PLANE_BACK_COMMON)
PLANE_VIEW_SCRIPTS := flow/plane/views.tcl $(LAYOUT_COMMON)

# The platform's layout of each Vt flavour in use, merged into the GDS.
# The SRAMs have none and stay black boxes.
PLANE_GDS_LIBS = $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst LVT,L,$(subst SLVT,SL,$(subst RVT,R,$(vt))))_220121a.gds)
PLANE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst LVT,L,$(subst SLVT,SL,$(subst RVT,R,$(vt))))_1x_220121a.lef) \
             $(sort $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef))

export PLATFORM_DIR SYNTH_VT THREADS

.PHONY: all platform synth-plane floorplan-plane place-plane cts-plane route-plane eco-plane final-plane \
        views-plane picture-plane synth-top \
        equivalence-plane check-floorplan check-floorplan-plane check-macros ci signoff model bench bench-four-state test-layout-checks clean FORCE
.DELETE_ON_ERROR:

all: place-plane views-plane

include tools/tools.mk
-include flow/top.mk
-include flow/views.mk
-include checks/checks.mk
-include checks/port_groups.mk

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
cts-plane: $(PLANE)/4_cts.odb
route-plane: $(PLANE)/5_route.odb
eco-plane: $(PLANE)/5_eco.odb
final-plane: $(PLANE)/6_final.odb $(PLANE)/6_final.gds $(PLANE)/ports.txt
views-plane: $(PLANE)/views/mcw_plane.lef $(PLANE)/views/mcw_plane.gds \
             $(foreach corner,SS TT FF,$(PLANE)/views/mcw_plane_$(corner).lib $(PLANE)/views/mcw_plane_$(corner).clock)

$(PLANE)/floorplan.stamp: $(PLANE)/1_synth.v FORCE
	@flow/stamp.sh $@ $(PLANE)/1_synth.v $(PLANE_SDC) $(PLANE_FLOORPLAN_SCRIPTS) -- "VT=$(SYNTH_VT)"

$(PLANE)/2_floorplan.odb: $(PLANE)/floorplan.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/floorplan.tcl,$(PLANE_SDC),2_floorplan)

$(PLANE)/place.stamp: $(PLANE)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $(PLANE)/2_floorplan.odb $(PLANE_SDC) $(PLANE_PLACE_SCRIPTS) -- "VT=$(SYNTH_VT)"

$(PLANE)/3_place.odb: $(PLANE)/place.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/place.tcl,$(PLANE_SDC),3_place)

$(PLANE)/cts.stamp: $(PLANE)/3_place.odb FORCE
	@flow/stamp.sh $@ $(PLANE)/3_place.odb $(PLANE_SDC) $(PLANE_CTS_SCRIPTS) -- "VT=$(SYNTH_VT)" "THREADS=$(THREADS)"

$(PLANE)/4_cts.odb: $(PLANE)/cts.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/cts.tcl,$(PLANE_SDC),4_cts)

$(PLANE)/route.stamp: $(PLANE)/4_cts.odb FORCE
	@flow/stamp.sh $@ $(PLANE)/4_cts.odb $(PLANE_SDC) $(PLANE_ROUTE_SCRIPTS) -- "VT=$(SYNTH_VT)" "THREADS=$(THREADS)"

$(PLANE)/5_route.odb: $(PLANE)/route.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/route.tcl,$(PLANE_SDC),5_route)

# The ECO on the routed plane: repairs on extracted wires and the routes
# they change.
$(PLANE)/eco.stamp: $(PLANE)/5_route.odb FORCE
	@flow/stamp.sh $@ $(PLANE)/5_route.odb $(PLANE_SDC) $(PLANE_ECO_SCRIPTS) -- "VT=$(SYNTH_VT)" "THREADS=$(THREADS)"

$(PLANE)/5_eco.odb: $(PLANE)/eco.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/eco.tcl,$(PLANE_SDC),5_eco)

$(PLANE)/final.stamp: $(PLANE)/5_eco.odb FORCE
	@flow/stamp.sh $@ $(PLANE)/5_eco.odb $(PLANE_SDC) $(PLANE_FINISH_SCRIPTS) -- "VT=$(SYNTH_VT)" "THREADS=$(THREADS)"

$(PLANE)/6_final.odb: $(PLANE)/final.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/finish.tcl,$(PLANE_SDC),6_final)

$(PLANE)/6_final.def $(PLANE)/6_final.v: $(PLANE)/6_final.odb

# PORT BUDGETS AS SIGN-OFF READS THEM
# The ECO's and the final database's port paths, timed in the open timer
# one corner a session, as sign-off times them.
$(PLANE)/ports.stamp: $(PLANE)/6_final.odb FORCE
	@flow/stamp.sh $@ $(PLANE)/5_eco.def $(PLANE)/5_eco.spef $(PLANE)/6_final.def $(PLANE)/6_final.spef \
	  $(PLANE_SDC) flow/port_report.tcl flow/port_report.sh -- "VT=$(SYNTH_VT)"

$(PLANE)/ports.txt: $(PLANE)/ports.stamp
	flow/port_report.sh mcw_plane $(PLANE) $(PLANE_SDC) $@

# GDS
# The routed DEF is streamed with the platform's layer map and its cells'
# layouts merged in.
$(PLANE)/gds.stamp: $(PLANE)/6_final.odb FORCE
	@flow/stamp.sh $@ $(PLANE)/6_final.def flow/plane/merge_gds.py $(PLANE_GDS_LIBS) -- "LEF=$(PLANE_LEFS)"

$(PLANE)/6_final.gds: $(PLANE)/gds.stamp
	klayout -zz -rd def_file=$(PLANE)/6_final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(abspath $(PLANE_LEFS))" \
	  -rd gds_files="$(abspath $(PLANE_GDS_LIBS))" -rd allow_empty='fakeram.*' \
	  -r flow/plane/merge_gds.py > $(PLANE)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(PLANE)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(PLANE)/logs/6_final_gds.log

# VIEWS
# The views come from the routed plane, so that the top sees its real
# clock insertion and clock-to-output. Each corner's timing view is
# written in a session of its own, from the constraints without their
# driving cells, since a driver on the clock port would be counted into
# every arc.
$(PLANE)/views/view.sdc: $(PLANE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(PLANE)/views.stamp: $(PLANE)/6_final.odb $(PLANE)/views/view.sdc FORCE
	@flow/stamp.sh $@ $(PLANE)/6_final.odb $(PLANE)/views/view.sdc $(PLANE_VIEW_SCRIPTS)

$(PLANE)/views/mcw_plane.lef: $(PLANE)/views.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/views.tcl,$(PLANE)/views/view.sdc,views_lef,VIEW=lef)

$(PLANE)/views/mcw_plane_%.lib: $(PLANE)/views.stamp
	$(call run_layout,mcw_plane,$(PLANE),flow/plane/views.tcl,$(PLANE)/views/view.sdc,views_$*,VIEW=$* VIEW_CORNER=$*)

$(PLANE)/views/mcw_plane_%.clock: $(PLANE)/views/mcw_plane_%.lib

$(PLANE)/views/mcw_plane.gds: $(PLANE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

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

# The testbench on the RTL, two-state and four-state
bench:
	tools/bench.sh

bench-four-state:
	tools/bench.sh --four-state

# Every level from RTL to GDS, the sign-off command on each, then the
# project's own checks. It runs outside CI, and every part runs even after
# an earlier one fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final-plane views-plane gds-top views
	signoff run signoff/mcw_plane.toml $(SIGNOFF_FLAGS); plane=$$?; \
	  signoff run signoff/mcw_top.toml $(SIGNOFF_FLAGS); top=$$?; \
	  $(MAKE) own-checks; own=$$?; \
	  [ $$plane -eq 0 ] && [ $$top -eq 0 ] && [ $$own -eq 0 ]

# The protocol models take about four minutes and run outside CI.
model:
	$(MAKE) -C model model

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
