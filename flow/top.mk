# TOP LAYOUT
# The top places the hardened plane from its abstract and slow-corner view.
TOP_NETLIST ?= $(TOP)/1_synth.v
PLANE_VIEWS ?= $(PLANE)/views
TOP_PLANE_VIEWS := $(PLANE_VIEWS)/mcw_plane.lef $(PLANE_VIEWS)/mcw_plane_SS.lib
TOP_FLOORPLAN_SCRIPTS := flow/top/floorplan.tcl flow/top/read_plane.tcl flow/top/grid.tcl \
                         flow/top/pins.tcl flow/plane/scan_swap.tcl flow/layout_checks.tcl $(LAYOUT_COMMON)
TOP_PLACE_SCRIPTS := flow/top/place.tcl flow/top/read_plane.tcl flow/top/scan_stitch.tcl \
                     flow/top/layer_rc.tcl flow/layout_checks.tcl $(LAYOUT_COMMON)
TOP_LAYOUT_SETTINGS := TOP_NETLIST=$(TOP_NETLIST) PLANE_VIEWS=$(PLANE_VIEWS)
TOP_CHECK_LEFS := $(PLANE_VIEWS)/mcw_plane.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                  $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
PYTHON ?= python3

.PHONY: readme-picture floorplan-top place-top picture-top check-floorplan-top test-check-floorplan-top power-sources-top

floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb $(TOP)/place.png

$(TOP)/floorplan-top.stamp: $(TOP_NETLIST) $(TOP_PLANE_VIEWS) FORCE
	@flow/stamp.sh $@ $(TOP_NETLIST) $(TOP_PLANE_VIEWS) $(TOP_SDC) $(TOP_FLOORPLAN_SCRIPTS) -- "VT=$(SYNTH_VT)"

$(TOP)/2_floorplan.odb: $(TOP)/floorplan-top.stamp
	$(call run_layout,mcw_top,$(TOP),flow/top/floorplan.tcl,$(TOP_SDC),2_floorplan,$(TOP_LAYOUT_SETTINGS))

$(TOP)/place-top.stamp: $(TOP)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $(TOP)/2_floorplan.odb $(TOP_PLANE_VIEWS) $(TOP_SDC) $(TOP_PLACE_SCRIPTS) -- "VT=$(SYNTH_VT)"

$(TOP)/3_place.odb: $(TOP)/place-top.stamp
	$(call run_layout,mcw_top,$(TOP),flow/top/place.tcl,$(TOP_SDC),3_place,$(TOP_LAYOUT_SETTINGS))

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
