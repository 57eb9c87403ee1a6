# TOP LAYOUT
# The top places the hardened plane from its abstract and slow-corner view.
TOP_NETLIST ?= $(TOP)/1_synth.v
PLANE_VIEWS ?= $(PLANE)/views
TOP_PLANE_VIEWS := $(PLANE_VIEWS)/mcw_plane.lef $(PLANE_VIEWS)/mcw_plane_SS.lib
TOP_FLOORPLAN_SCRIPTS := flow/top/floorplan.tcl flow/top/read_plane.tcl flow/top/grid.tcl \
                         flow/top/pins.tcl flow/plane/scan_swap.tcl flow/layout_checks.tcl $(LAYOUT_COMMON)
TOP_PLACE_SCRIPTS := flow/top/place.tcl flow/top/read_plane.tcl flow/top/scan_stitch.tcl flow/spare_cells.tcl \
                     flow/top/layer_rc.tcl flow/layout_checks.tcl $(LAYOUT_COMMON)
TOP_BACK_COMMON := flow/plane/corners.tcl flow/plane/report.tcl flow/top/layer_rc.tcl flow/top/levels.tcl tools/layout_hooks.tcl
TOP_CTS_SCRIPTS := flow/top/cts.tcl flow/top/late_leaves.tcl flow/clock_moves.tcl flow/scan_reorder.tcl flow/layout_checks.tcl $(TOP_BACK_COMMON)
TOP_ROUTE_SCRIPTS := flow/top/route.tcl flow/routed_checks.tcl $(TOP_BACK_COMMON)
TOP_ECO_SCRIPTS := flow/top/eco.tcl flow/top/late_leaves.tcl flow/clock_moves.tcl flow/top/eco_leaves.tcl flow/routed_checks.tcl flow/eco_record.tcl $(TOP_BACK_COMMON)
TOP_FINISH_SCRIPTS := flow/top/finish.tcl flow/layout_checks.tcl $(TOP_BACK_COMMON)
TOP_BACK_VIEWS := $(TOP_PLANE_VIEWS) $(PLANE_VIEWS)/mcw_plane_FF.lib \
                  $(PLANE_VIEWS)/mcw_plane_SS.clock $(PLANE_VIEWS)/mcw_plane_FF.clock
TOP_LAYOUT_SETTINGS := TOP_NETLIST=$(TOP_NETLIST) PLANE_VIEWS=$(PLANE_VIEWS)

# Planned repeaters on the corridor write buses: TOP_WRITE_BUS_REPEATERS=planned.
# Unset, the stamps and the layout's settings stay as they were.
TOP_WRITE_BUS_REPEATERS ?=
TOP_REPEATER_SCRIPTS := $(if $(TOP_WRITE_BUS_REPEATERS),flow/top/write_bus_repeaters.tcl)
TOP_REPEATER_SETTING := $(if $(TOP_WRITE_BUS_REPEATERS),"TOP_WRITE_BUS_REPEATERS=$(TOP_WRITE_BUS_REPEATERS)")
TOP_LAYOUT_SETTINGS += $(if $(TOP_WRITE_BUS_REPEATERS),TOP_WRITE_BUS_REPEATERS=$(TOP_WRITE_BUS_REPEATERS))
TOP_CHECK_LEFS := $(PLANE_VIEWS)/mcw_plane.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
PYTHON ?= python3

.PHONY: readme-picture floorplan-top place-top cts-top route-top eco-top final-top gds-top picture-top check-floorplan-top test-check-floorplan-top power-sources-top

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb $(TOP)/place.png

$(TOP)/floorplan-top.stamp: $(TOP_NETLIST) $(TOP_PLANE_VIEWS) FORCE
	@flow/stamp.sh $@ $(TOP_NETLIST) $(TOP_PLANE_VIEWS) $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) -- "VT=$(SYNTH_VT)"

$(TOP)/2_floorplan.odb: $(TOP)/floorplan-top.stamp
	$(call run_layout,mcw_top,$(TOP),flow/top/floorplan.tcl,$(TOP_SDC),2_floorplan,$(TOP_LAYOUT_SETTINGS))

$(TOP)/place-top.stamp: $(TOP)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $(TOP)/2_floorplan.odb $(TOP_PLANE_VIEWS) $(TOP_SDC) $(TOP_PLACE_SCRIPTS) $(TOP_REPEATER_SCRIPTS) -- "VT=$(SYNTH_VT)" $(TOP_REPEATER_SETTING)

$(TOP)/3_place.odb: $(TOP)/place-top.stamp
	$(call run_layout,mcw_top,$(TOP),flow/top/place.tcl,$(TOP_SDC),3_place,$(TOP_LAYOUT_SETTINGS))

# CLOCK TREE, ROUTE AND FINISH
# The stamps record the thread count, since the tree comes out
# differently with another.
cts-top: $(TOP)/4_cts.odb
route-top: $(TOP)/5_route.odb
eco-top: $(TOP)/5_eco.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds $(TOP)/ports.txt

$(TOP)/cts-top.stamp: $(TOP)/3_place.odb $(TOP_BACK_VIEWS) FORCE
	@flow/stamp.sh $@ $(TOP)/3_place.odb $(TOP_BACK_VIEWS) $(TOP_SDC) $(TOP_CTS_SCRIPTS) $(TOP_REPEATER_SCRIPTS) -- "VT=$(SYNTH_VT)" "THREADS=$(THREADS)" $(TOP_REPEATER_SETTING)

$(TOP)/4_cts.odb: $(TOP)/cts-top.stamp
	$(call run_layout,mcw_top,$(TOP),flow/top/cts.tcl,$(TOP_SDC),4_cts,$(TOP_LAYOUT_SETTINGS))

$(TOP)/route-top.stamp: $(TOP)/4_cts.odb FORCE
	@flow/stamp.sh $@ $(TOP)/4_cts.odb $(TOP_BACK_VIEWS) $(TOP_SDC) $(TOP_ROUTE_SCRIPTS) -- "VT=$(SYNTH_VT)" "THREADS=$(THREADS)" $(TOP_REPEATER_SETTING)

$(TOP)/5_route.odb: $(TOP)/route-top.stamp
	$(call run_layout,mcw_top,$(TOP),flow/top/route.tcl,$(TOP_SDC),5_route,$(TOP_LAYOUT_SETTINGS))

# The ECO on the routed top: repairs on extracted wires and the routes
# they change.
$(TOP)/eco-top.stamp: $(TOP)/5_route.odb FORCE
	@flow/stamp.sh $@ $(TOP)/5_route.odb $(TOP_BACK_VIEWS) $(TOP_SDC) $(TOP_ECO_SCRIPTS) -- "VT=$(SYNTH_VT)" "THREADS=$(THREADS)" $(TOP_REPEATER_SETTING)

$(TOP)/5_eco.odb: $(TOP)/eco-top.stamp
	$(call run_layout,mcw_top,$(TOP),flow/top/eco.tcl,$(TOP_SDC),5_eco,$(TOP_LAYOUT_SETTINGS))

$(TOP)/final-top.stamp: $(TOP)/5_eco.odb FORCE
	@flow/stamp.sh $@ $(TOP)/5_eco.odb $(TOP_BACK_VIEWS) $(TOP_SDC) $(TOP_FINISH_SCRIPTS) -- "VT=$(SYNTH_VT)" "THREADS=$(THREADS)" $(TOP_REPEATER_SETTING)

$(TOP)/6_final.odb: $(TOP)/final-top.stamp
	$(call run_layout,mcw_top,$(TOP),flow/top/finish.tcl,$(TOP_SDC),6_final,$(TOP_LAYOUT_SETTINGS))

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb

# GDS
# The routed DEF is streamed with the platform's layer map, and the cells'
# and the plane's layouts are merged in. The SRAMs have none and stay
# black boxes. The plane's GDS is the copy that stands beside its views.
PLANE_GDS ?= $(PLANE_VIEWS)/mcw_plane.gds
TOP_LEFS = $(PLANE_LEFS) $(PLANE_VIEWS)/mcw_plane.lef

# The top's port paths as sign-off reads them, by the plane's views.
$(TOP)/ports.stamp: $(TOP)/6_final.odb FORCE
	@flow/stamp.sh $@ $(TOP)/5_eco.def $(TOP)/5_eco.spef $(TOP)/6_final.def $(TOP)/6_final.spef \
	  $(TOP_SDC) $(TOP_BACK_VIEWS) $(PLANE_VIEWS)/mcw_plane_TT.lib flow/port_report.tcl flow/port_report.sh -- "VT=$(SYNTH_VT)"

$(TOP)/ports.txt: $(TOP)/ports.stamp
	PLANE_VIEWS=$(PLANE_VIEWS) flow/port_report.sh mcw_top $(TOP) $(TOP_SDC) $@

gds-top: $(TOP)/6_final.gds

$(TOP)/gds-top.stamp: $(TOP)/6_final.odb $(PLANE_GDS) FORCE
	@flow/stamp.sh $@ $(TOP)/6_final.def flow/top/merge_gds.py $(PLANE_GDS_LIBS) $(PLANE_GDS) -- "LEF=$(TOP_LEFS)"

$(TOP)/6_final.gds: $(TOP)/gds-top.stamp
	klayout -zz -rd def_file=$(TOP)/6_final.def -rd gds_out=$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(abspath $(TOP_LEFS))" \
	  -rd gds_files="$(abspath $(PLANE_GDS_LIBS))" -rd block_gds="$(abspath $(PLANE_GDS))" \
	  -rd allow_empty='fakeram.*' -r flow/top/merge_gds.py > $(TOP)/logs/6_final_gds.log 2>&1 \
	  || { tail -20 $(TOP)/logs/6_final_gds.log; exit 1; }
	@tail -1 $(TOP)/logs/6_final_gds.log

# PICTURE
picture-top: $(TOP)/place.png

$(TOP)/place.png: $(TOP)/3_place.odb flow/top/picture.tcl
	PICTURE_DEF=$(TOP)/3_place.def PICTURE=$@ PLANE_VIEWS=$(PLANE_VIEWS) \
	  $(PICTURE_RUN) flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1 \
	  || { tail -20 $(TOP)/logs/picture.log; exit 1; }

# FLOORPLAN CHECK
check-floorplan-top: $(TOP)/3_place.odb
	$(PYTHON) checks/check_floorplan_top.py $(TOP)/3_place.def $(foreach lef,$(TOP_CHECK_LEFS),--lef $(lef)) \
	  --place-script flow/top/place.tcl

# Each case breaks one target and must fail on that item alone; the good
# case must pass.
FLOORPLAN_TOP_CASES := $(wildcard tests/cases/floorplan_top_*.def)

test-check-floorplan-top:
	@mkdir -p $(BUILD)/checks
	@failed=0; \
	for case in $(FLOORPLAN_TOP_CASES); do \
	  expected=$$(sed -n 's/^# expect: *//p' $$case); \
	  script=$$(sed -n 's/^# place-script: *//p' $$case); \
	  out=$(BUILD)/checks/$$(basename $$case .def).out; \
	  $(PYTHON) checks/check_floorplan_top.py $$case --lef tests/cases/floorplan_top_blocks.lef \
	    --place-script $${script:-tests/cases/floorplan_top_place.tcl} > $$out 2>&1; \
	  status=$$?; \
	  found=$$(sed -n 's/^FAIL \([^:]*\):.*/\1/p' $$out | tr '\n' ' ' | sed 's/ $$//'); \
	  if [ "$$found" = "$$expected" ] && [ $$status -eq $$([ -n "$$expected" ] && echo 1 || echo 0) ]; then \
	    echo "PASS $$case $${expected:-(clean)}"; \
	  else \
	    echo "FAIL $$case: expected '$$expected', got '$$found' (exit $$status)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "floorplan top cases: $$failed failed"; [ $$failed -eq 0 ]

# BUMP SOURCES
# The power sources for sign-off's IR check, from the placed grid.
power-sources-top: $(TOP)/3_place.odb
	$(PYTHON) flow/top/power_sources.py $(TOP)/3_place.def > flow/top/power_sources.toml

# The README's picture: the latest placed or routed top, drawn small
readme-picture: $(TOP)/3_place.odb flow/top/picture.tcl
	@mkdir -p doc/images
	PICTURE_DEF=$(if $(wildcard $(TOP)/6_final.def),$(TOP)/6_final.def,$(TOP)/3_place.def) \
	  PICTURE=doc/images/mcw_top.png PICTURE_WIDTH=520 PLANE_VIEWS=$(PLANE_VIEWS) \
	  $(PICTURE_RUN) flow/top/picture.tcl > $(TOP)/logs/readme_picture.log 2>&1 \
	  || { tail -20 $(TOP)/logs/readme_picture.log; exit 1; }

# The plane's routed picture beside it, at the same size
.PHONY: readme-picture-plane
README_PLANE_PICTURE ?= doc/images/mcw_plane.png

readme-picture-plane: $(PLANE)/6_final.odb flow/picture.tcl
	@mkdir -p $(dir $(README_PLANE_PICTURE))
	PICTURE_DEF=$(PLANE)/6_final.def PICTURE=$(README_PLANE_PICTURE) PICTURE_WIDTH=520 PICTURE_NAMES=false \
	  $(PICTURE_RUN) flow/picture.tcl > $(PLANE)/logs/readme_picture.log 2>&1 \
	  || { tail -20 $(PLANE)/logs/readme_picture.log; exit 1; }

# CLOCK PICTURE
# The clk tree of the routed top alone. Highlights need the viewer, so this
# one runs with -gui.
.PHONY: clock-picture-top
CLOCK_PICTURE ?= doc/images/mcw_top_clock.png

clock-picture-top: $(TOP)/6_final.odb flow/top/clock_picture.tcl
	@mkdir -p $(dir $(CLOCK_PICTURE))
	PICTURE_DEF=$(TOP)/6_final.def PICTURE=$(CLOCK_PICTURE) PICTURE_WIDTH=800 PLANE_VIEWS=$(PLANE_VIEWS) \
	  $(PICTURE_RUN) -gui flow/top/clock_picture.tcl > $(TOP)/logs/clock_picture.log 2>&1 \
	  || { tail -20 $(TOP)/logs/clock_picture.log; exit 1; }
