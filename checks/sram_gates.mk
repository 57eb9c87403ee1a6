# SRAM CLOCK GATES
# Every SRAM macro takes its clock from a gate of its own, enabled by the
# macro's own chip enable and held open by scan_en. The plane holds 11
# macros, the top 5 beside its four planes.
SRAM_GATES_PLANE ?= $(PLANE_LATEST)
SRAM_GATES_TOP ?= $(TOP_LATEST)
SRAM_GATES_COUNTS := --expect mcw_plane=11 --expect mcw_top=5

.PHONY: sram-gates sram-gates-final

sram-gates:
	@$(PYTHON) checks/sram_gates.py $(SRAM_GATES_COUNTS) $(SRAM_GATES_PLANE) $(SRAM_GATES_TOP)

# The own checks name the routed netlists, so that a missing one fails
# instead of leaving an earlier stage to be read.
sram-gates-final:
	@$(MAKE) --no-print-directory sram-gates SRAM_GATES_PLANE=$(PLANE)/6_final.v SRAM_GATES_TOP=$(TOP)/6_final.v
