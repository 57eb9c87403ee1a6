# PORT REGISTER GROUPS
# Clock arrival of the top's port registers by group, one session per
# corner. The trace takes the first register stage behind every port,
# through any logic; PORT_GROUPS_TRACE=buffers follows buffers and
# inverters only.
PORT_GROUPS_NETLIST ?= $(TOP)/6_final.v
PORT_GROUPS_SPEF ?= $(TOP)/6_final.spef
PORT_GROUPS_VIEWS ?= $(or $(PLANE_VIEWS),$(PLANE)/views)
PORT_GROUPS_SDC ?= $(or $(TOP_SDC),constraints/mcw_top.sdc)
PORT_GROUPS_EXTRA_SDC ?=
PORT_GROUPS_CORNERS ?= SS TT FF
PORT_GROUPS_TRACE ?= logic
# The corner sessions run at once, each on this many threads.
PORT_GROUPS_THREADS ?= 1
PORT_GROUPS_OUT ?= $(or $(OWN_CHECKS),$(BUILD)/own_checks)/port_groups

.PHONY: port-groups test-port-groups

port-groups:
	@mkdir -p $(PORT_GROUPS_OUT)
	@PLATFORM_DIR=$(PLATFORM_DIR) PORT_GROUPS_NETLIST=$(PORT_GROUPS_NETLIST) PORT_GROUPS_SPEF=$(PORT_GROUPS_SPEF) \
	  PORT_GROUPS_VIEWS=$(PORT_GROUPS_VIEWS) PORT_GROUPS_SDC=$(PORT_GROUPS_SDC) \
	  PORT_GROUPS_EXTRA_SDC=$(PORT_GROUPS_EXTRA_SDC) PORT_GROUPS_CORNERS="$(PORT_GROUPS_CORNERS)" \
	  PORT_GROUPS_TRACE=$(PORT_GROUPS_TRACE) PORT_GROUPS_THREADS=$(PORT_GROUPS_THREADS) PORT_GROUPS_LOGS=$(PORT_GROUPS_OUT) \
	  sta -no_init -exit checks/port_groups.tcl > $(PORT_GROUPS_OUT)/port_groups.log 2>&1; \
	  status=$$?; grep -e '^port_groups' -e '^FIGURE' -e '^Error' -e '^  ' $(PORT_GROUPS_OUT)/port_groups.log | cut -c1-160; \
	  [ $$status -eq 0 ] && tail -n 1 $(PORT_GROUPS_OUT)/port_groups.log | grep -q '^port_groups: PASS'

# BAD INPUTS
# One credit register made 100 ps late must fail at SS, and a missing
# plane view must fail at TT.
PORT_GROUPS_CASES = $(PORT_GROUPS_OUT)/cases

test-port-groups:
	@mkdir -p $(PORT_GROUPS_CASES)
	@failed=0; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-groups PORT_GROUPS_CORNERS=SS PORT_GROUPS_OUT=$(PORT_GROUPS_CASES)/late_credit \
	    PORT_GROUPS_EXTRA_SDC=tests/cases/port_groups_late_credit.sdc > $(PORT_GROUPS_CASES)/late_credit.log 2>&1; then \
	  echo "late_credit: passed, but must fail"; failed=1; \
	elif ! grep '^port_groups: FAIL SS' $(PORT_GROUPS_CASES)/late_credit.log | grep -qF 'u_credit_decoder.word[6]'; then \
	  echo "late_credit: failed without naming the late register"; failed=1; \
	else echo "late_credit: failed as it must"; fi; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) port-groups PORT_GROUPS_CORNERS=TT PORT_GROUPS_OUT=$(PORT_GROUPS_CASES)/no_view \
	    PORT_GROUPS_VIEWS=$(PORT_GROUPS_CASES)/no_such_views > $(PORT_GROUPS_CASES)/no_view.log 2>&1; then \
	  echo "no_view: passed, but must fail"; failed=1; \
	elif ! grep -q 'port_groups: TT FAIL no timing view of the plane at TT' $(PORT_GROUPS_CASES)/no_view.log; then \
	  echo "no_view: failed without naming the missing view"; failed=1; \
	else echo "no_view: failed as it must"; fi; \
	[ $$failed -eq 0 ]
