HERE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)../build/model)
RUMUR ?= rumur
ifeq ($(origin CC),default)
CC := gcc
endif
MODEL_THREADS ?= 4
TIME_LIMIT ?= 300

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck
CFLAGS_MODEL := -std=c11 -O2 -mcx16

# CONFIGURATIONS THAT MUST PASS
PASS := credit_messages release_window starved_masked admit_in_register

starved_masked.model := credit_messages
starved_masked.set := STARVE_LAST=true MASK_STARVED=true

admit_in_register.model := release_window
admit_in_register.set := ADMIT_IN_REGISTER=true

# VARIANTS THAT MUST FAIL, WITH THE EXPECTED MESSAGE
FAIL := no_refund split_halves early_link starved wide_fabric \
        admit_with_refill refill_on_empty admit_at_arrival free_at_first_read \
        pick_every_cycle pick_past_wait write_every_cycle

no_refund.model := credit_messages
no_refund.set := REFUND_ON_RESET=false
no_refund.expect := invariant "credit conservation" failed

split_halves.model := credit_messages
split_halves.set := SUM_BOTH_HALVES=false
split_halves.expect := invariant "credit conservation" failed

early_link.model := credit_messages
early_link.set := LINK_BEFORE_INIT=true
early_link.expect := credit return before credit initialize

starved.model := credit_messages
starved.set := STARVE_LAST=true
starved.expect := deadlock

wide_fabric.model := credit_messages
wide_fabric.set := FABRIC_CREDITS=4
wide_fabric.expect := invariant "no credit overflow" failed

admit_with_refill.model := release_window
admit_with_refill.set := ADMIT_WITH_REFILL=true
admit_with_refill.expect := cell out of order or lost

refill_on_empty.model := release_window
refill_on_empty.set := REFILL_ON_EMPTY=true SLOT_COUNT=3
refill_on_empty.expect := liveness property "the other destination keeps its cells moving" violated

admit_at_arrival.model := release_window
admit_at_arrival.set := ADMIT_AT_ARRIVAL=true
admit_at_arrival.expect := read before its write reached the banks

free_at_first_read.model := release_window
free_at_first_read.set := FREE_AT_FIRST_READ=true
free_at_first_read.expect := slot rewritten before its last read

pick_every_cycle.model := release_window
pick_every_cycle.set := PICK_EVERY_CYCLE=true
pick_every_cycle.expect := send without credit

pick_past_wait.model := release_window
pick_past_wait.set := PICK_PAST_WAIT=true
pick_past_wait.expect := write waits twice

write_every_cycle.model := release_window
write_every_cycle.set := WRITE_EVERY_CYCLE=true
write_every_cycle.expect := write arrives while another waits

.PHONY: model clean
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:

model: $(PASS:%=$(BUILD)/%.pass) $(FAIL:%=$(BUILD)/%.fail)

# SOURCES
$(BUILD)/credit_messages.m $(BUILD)/release_window.m: $(BUILD)/%.m: $(HERE)%.m
	mkdir -p $(BUILD)
	cp $< $@

# Each setting replaces one constant, and a name that is not found stops the build.
$(BUILD)/%.m: $(HERE)$$($$*.model).m
	mkdir -p $(BUILD)
	cp $< $@.tmp
	for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i -E "s/^(  $$name:) *[a-z0-9]+;/\1 $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$@: no constant $$name"; exit 1; }; \
	done
	mv $@.tmp $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# RUNS
$(BUILD)/%.pass: $(BUILD)/%.bin
	status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	grep -E "^\s+[0-9]+ states, " $(BUILD)/$*.log | tail -1; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$*.log; then \
	  echo "$*: error found, see $(BUILD)/$*.log"; exit 1; fi
	touch $@

$(BUILD)/%.fail: $(BUILD)/%.bin
	status=0; timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: ran past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "$*: no counterexample"; exit 1; fi; \
	grep -qF '$($*.expect)' $(BUILD)/$*.log || { echo "$*: wrong failure, see $(BUILD)/$*.log"; exit 1; }; \
	echo '$*: $($*.expect)'
	touch $@

clean:
	rm -rf $(BUILD)
