# OWN CHECKS
# What sign-off does not check: flat timing over both levels, the scan
# chains, unknown control outputs after reset, the reset paths, the
# targets it does not measure and the SRAM clock gates. Each target fails
# when an input is missing.
OWN_CHECKS := $(BUILD)/own_checks
PYTHON ?= python3
OWN_CHECK_NAMES := flat-timing scan-shift-plane scan-shift-top x-check reset-paths targets sram-gates-final sram-idle-read
CHECK_THREADS := $(if $(filter 1 2 3,$(THREADS)),$(THREADS),4)

# The latest netlist and DEF of each level, routed where it exists
PLANE_LATEST = $(firstword $(wildcard $(PLANE)/6_final.v) $(PLANE)/3_place.v)
TOP_LATEST = $(firstword $(wildcard $(TOP)/6_final.v) $(TOP)/3_place.v)

FLAT_TOP_NETLIST ?= $(TOP)/6_final.v
FLAT_TOP_SPEF ?= $(TOP)/6_final.spef
FLAT_PLANE_NETLIST ?= $(PLANE)/6_final.v
FLAT_PLANE_SPEF ?= $(PLANE)/6_final.spef
SCAN_PLANE_NETLIST ?= $(PLANE_LATEST)
SCAN_TOP_NETLIST ?= $(TOP_LATEST)
RESET_NETLIST ?= $(TOP_LATEST)
TARGETS_PLANE_DEF ?= $(PLANE_LATEST:.v=.def)
TARGETS_TOP_DEF ?= $(TOP_LATEST:.v=.def)
TARGETS_LEFS = $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
               $(wildcard $(PLATFORM_DIR)/lef/fakeram*.lef) $(or $(PLANE_VIEWS),$(PLANE)/views)/mcw_plane.lef

.PHONY: own-checks flat-timing scan-shift-plane scan-shift-top x-check reset-paths targets test-own-checks

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECK_NAMES); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$check: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# FLAT TIMING
flat-timing:
	@mkdir -p $(OWN_CHECKS)
	@FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_PLANE_NETLIST=$(FLAT_PLANE_NETLIST) FLAT_PLANE_SPEF=$(FLAT_PLANE_SPEF) \
	  FLAT_SDC=$(TOP_SDC) FLAT_EXTRA_SDC=$(FLAT_EXTRA_SDC) \
	  sta -no_init -exit -threads $(CHECK_THREADS) checks/flat_timing.tcl > $(OWN_CHECKS)/flat_timing.log 2>&1; \
	  status=$$?; grep -v -e '^Warning' -e '^OpenSTA' -e '^License' -e 'free software' -e 'certain conditions' -e 'WARRANTY' \
	    $(OWN_CHECKS)/flat_timing.log | grep -v '^ *$$' | cut -c1-160; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(OWN_CHECKS)/flat_timing.log)" = "flat_timing: PASS" ]

# SCAN SHIFT
scan-shift-plane:
	@THREADS=$(CHECK_THREADS) checks/scan_shift.sh mcw_plane 8 $(OWN_CHECKS)/scan_plane $(SCAN_PLANE_NETLIST)

scan-shift-top:
	@THREADS=$(CHECK_THREADS) checks/scan_shift.sh mcw_top 41 $(OWN_CHECKS)/scan_top $(SCAN_TOP_NETLIST) $(SCAN_PLANE_NETLIST)

# FOUR-STATE RESET CHECK
# The RTL and macro models of the testbench's file list, without the
# testbench itself
x-check:
	@mkdir -p $(OWN_CHECKS)/x_check
	@{ grep -v -e '^-' -e '^tb/mcw_' tb/bench.f; echo checks/x_check_tb.sv; } > $(OWN_CHECKS)/x_check/files.f
	@tools/four_state.sh $(OWN_CHECKS)/x_check/files.f x_check_tb > $(OWN_CHECKS)/x_check/run.log 2>&1; \
	  status=$$?; grep -E "X CHECK|FIGURE" $(OWN_CHECKS)/x_check/run.log | head -40; \
	  [ $$status -eq 0 ] && grep -qx "X CHECK PASS" $(OWN_CHECKS)/x_check/run.log

# RESET PATHS
reset-paths:
	@$(PYTHON) checks/reset_paths.py $(RESET_NETLIST) --top mcw_top --reset rst_n --reset reg_rst_n

# TARGETS
targets:
	@$(PYTHON) checks/targets.py --plane-floorplan $(PLANE)/2_floorplan.def --plane $(TARGETS_PLANE_DEF) \
	  --top $(TARGETS_TOP_DEF) $(foreach lef,$(TARGETS_LEFS),--lef $(lef)) \
	  --netlist $(PLANE_LATEST) --netlist $(TOP_LATEST)

# BAD INPUTS
# Every own check must fail on its case under tests/cases, and on a
# missing input.
test-own-checks:
	@OWN_CHECKS=$(OWN_CHECKS) TARGETS_LEFS="$(TARGETS_LEFS)" MAKE="$(MAKE)" checks/bad_inputs.sh

# HOLD CELLS
# The hold buffers of each routed level, counted by endpoint and by where
# the launch and capture clock paths part. An analysis, so it stays out of
# own-checks, but it fails where it cannot classify a hold cell.
HOLD_PLANE_NETLIST ?= $(PLANE)/6_final.v
HOLD_PLANE_SPEF ?= $(PLANE)/6_final.spef
HOLD_PLANE_DEF ?= $(PLANE)/6_final.def
HOLD_PLANE_SDC ?= $(PLANE_SDC)
HOLD_TOP_NETLIST ?= $(TOP)/6_final.v
HOLD_TOP_SPEF ?= $(TOP)/6_final.spef
HOLD_TOP_DEF ?= $(TOP)/6_final.def
HOLD_TOP_SDC ?= $(TOP_SDC)
HOLD_VIEWS ?= $(or $(PLANE_VIEWS),$(PLANE)/views)
HOLD_LOG_FILTER := grep -v -e '^Warning' -e '^OpenSTA' -e '^License' -e 'free software' -e 'certain conditions' -e 'WARRANTY'

.PHONY: hold-cells hold-cells-plane hold-cells-top

hold-cells: hold-cells-plane hold-cells-top

hold-cells-plane:
	@mkdir -p $(OWN_CHECKS)
	@HOLD_DESIGN=mcw_plane HOLD_NETLIST=$(HOLD_PLANE_NETLIST) HOLD_SPEF=$(HOLD_PLANE_SPEF) HOLD_DEF=$(HOLD_PLANE_DEF) \
	  HOLD_SDC=$(HOLD_PLANE_SDC) HOLD_WORK=$(OWN_CHECKS)/hold_cells_plane \
	  sta -no_init -exit -threads $(CHECK_THREADS) checks/hold_cells.tcl > $(OWN_CHECKS)/hold_cells_plane.log 2>&1; \
	  status=$$?; $(HOLD_LOG_FILTER) $(OWN_CHECKS)/hold_cells_plane.log | grep -v '^ *$$'; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(OWN_CHECKS)/hold_cells_plane.log)" = "hold_cells: PASS" ]

# The top is timed with the planes' views, as its own repair saw them.
hold-cells-top:
	@mkdir -p $(OWN_CHECKS)
	@HOLD_DESIGN=mcw_top HOLD_NETLIST=$(HOLD_TOP_NETLIST) HOLD_SPEF=$(HOLD_TOP_SPEF) HOLD_DEF=$(HOLD_TOP_DEF) \
	  HOLD_SDC=$(HOLD_TOP_SDC) HOLD_VIEWS=$(HOLD_VIEWS) HOLD_WORK=$(OWN_CHECKS)/hold_cells_top \
	  sta -no_init -exit -threads $(CHECK_THREADS) checks/hold_cells.tcl > $(OWN_CHECKS)/hold_cells_top.log 2>&1; \
	  status=$$?; $(HOLD_LOG_FILTER) $(OWN_CHECKS)/hold_cells_top.log | grep -v '^ *$$'; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(OWN_CHECKS)/hold_cells_top.log)" = "hold_cells: PASS" ]

include checks/mutant_proofs.mk
include checks/sram_gates.mk
include checks/recovery.mk
include checks/sram_idle_read.mk
include checks/spare.mk
