# SPARE CELLS
# The spare cells of each level's latest DEF: their mix, ties, share of
# the level's cells and reach from the design's flops. Both levels run
# even when the first fails.
SPARE_PLANE_DEF ?= $(PLANE_LATEST:.v=.def)
SPARE_TOP_DEF ?= $(TOP_LATEST:.v=.def)
SPARE_LEFS = $(foreach lef,$(TARGETS_LEFS),--lef $(lef))

.PHONY: spare-cells spare-cells-plane spare-cells-top

spare-cells:
	@status=0; \
	$(MAKE) --no-print-directory spare-cells-plane || status=1; \
	$(MAKE) --no-print-directory spare-cells-top || status=1; \
	exit $$status

spare-cells-plane:
	@$(PYTHON) checks/spare_cells.py $(SPARE_PLANE_DEF) $(SPARE_LEFS)

spare-cells-top:
	@$(PYTHON) checks/spare_cells.py $(SPARE_TOP_DEF) $(SPARE_LEFS)
