# POWER SPLIT
# Each level's power from its sign-off run, as sign-off states it and as
# its instances draw it, by kind. The top's table holds the planes as empty
# instances, so the top takes each plane's figures from the plane's run,
# as sign-off does.
POWER_PLANE_RUN ?= $(BUILD)/signoff/mcw_plane
POWER_TOP_RUN ?= $(BUILD)/signoff/mcw_top

power_split_inputs = $(1)/report.json $(1)/power/instances.tsv --activity $(1)/activity/activity.tcl \
  $(foreach lib,$(wildcard $(1)/power/macro*.lib),--liberty $(lib))

.PHONY: power-split

power-split:
	@$(PYTHON) checks/power_split.py $(call power_split_inputs,$(POWER_PLANE_RUN)) \
	  --limits signoff/mcw_plane.limits.toml
	@$(PYTHON) checks/power_split.py $(call power_split_inputs,$(POWER_TOP_RUN)) \
	  --limits signoff/mcw_top.limits.toml \
	  --partition mcw_plane --partition-report $(POWER_PLANE_RUN)/report.json \
	  --partition-table $(POWER_PLANE_RUN)/power/instances.tsv \
	  --partition-activity $(POWER_PLANE_RUN)/activity/activity.tcl \
	  --partition-limits signoff/mcw_plane.limits.toml

# CELLS BY STAGE
# Each level's standard cells at every layout stage, by origin and by
# function, and its plain buffers by the net they drive, with their power
# in the level's sign-off run.
STAGE_CELLS_BUILD ?= $(BUILD)
STAGE_CELLS_LEFS ?= $(wildcard $(STAGE_CELLS_BUILD)/platform/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
  $(wildcard $(STAGE_CELLS_BUILD)/platform/asap7/lef/fakeram*.lef) $(STAGE_CELLS_BUILD)/mcw_plane/views/mcw_plane.lef

stage_cells_inputs = --level $(1) --synthesis $(STAGE_CELLS_BUILD)/$(1)/1_synth.v \
  --stage placement=$(STAGE_CELLS_BUILD)/$(1)/3_place.def --stage tree=$(STAGE_CELLS_BUILD)/$(1)/4_cts.def \
  --stage route=$(STAGE_CELLS_BUILD)/$(1)/5_route.def --stage eco=$(STAGE_CELLS_BUILD)/$(1)/5_eco.def \
  --stage final=$(STAGE_CELLS_BUILD)/$(1)/6_final.def $(foreach lef,$(STAGE_CELLS_LEFS),--lef $(lef))

.PHONY: stage-cells

stage-cells:
	@$(PYTHON) checks/stage_cells.py $(call stage_cells_inputs,mcw_plane) --power $(POWER_PLANE_RUN)/power/instances.tsv
	@$(PYTHON) checks/stage_cells.py $(call stage_cells_inputs,mcw_top) --power $(POWER_TOP_RUN)/power/instances.tsv
