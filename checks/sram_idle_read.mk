# SRAM READ DATA AFTER IDLE CYCLES
# The four-state testbench on the RTL, with macro models whose read data is
# unknown in every cycle that does not follow an access. Behind its clock
# gate a macro keeps its last word through idle cycles, so the testbench's
# own models no longer show a consumer that reads late. The twelve runs take
# about 45 s, one at a time.
SRAM_IDLE_READ_BENCH ?= tb/bench.f
SRAM_IDLE_READ_RUNS ?= workload backpressure credits capacity latency mask idwrap ecc regs core_reset reg_reset window
SRAM_IDLE_READ_OUT = $(OWN_CHECKS)/sram_idle_read
# 11 macros in each plane and 5 at the top
SRAM_IDLE_READ_MACROS := 49
SRAM_IDLE_READ_TIMEOUT_S := 300
# One simulation thread a run is as fast as three on this testbench.
SRAM_IDLE_READ_THREADS := 1

.PHONY: sram-idle-read

sram-idle-read:
	@mkdir -p $(SRAM_IDLE_READ_OUT)
	@[ -s $(SRAM_IDLE_READ_BENCH) ] || { echo "sram_idle_read: $(SRAM_IDLE_READ_BENCH) is missing or empty"; exit 1; }
	@{ echo checks/sram_idle_models.sv; grep -v -e '^-' -e '^tb/models/fakeram' $(SRAM_IDLE_READ_BENCH); } \
	  > $(SRAM_IDLE_READ_OUT)/files.f
	@for file in $$(cat $(SRAM_IDLE_READ_OUT)/files.f); do \
	  [ -s $$file ] || { echo "sram_idle_read: $$file is missing or empty"; exit 1; }; \
	done

# Every run must end with the testbench's pass and a count from each macro
# model, which shows that these models took the place of the testbench's.
	@passed=0; failed=0; start=$$(date +%s.%N); \
	for run in $(SRAM_IDLE_READ_RUNS); do \
	  log=$(SRAM_IDLE_READ_OUT)/$$run.log; run_start=$$(date +%s.%N); \
	  timeout $(SRAM_IDLE_READ_TIMEOUT_S) tools/four_state_threads.sh $(SRAM_IDLE_READ_THREADS) \
	    $(SRAM_IDLE_READ_OUT)/files.f mcw_tb +test=$$run +seed=1 +period_ns=0.94 > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk -v now=$$(date +%s.%N) -v start=$$run_start 'BEGIN { print now - start }'); \
	  macros=$$(grep -c '^SRAM IDLE ' $$log); \
	  reads=$$(awk '/^SRAM IDLE / { sum += $$5 } END { print sum + 0 }' $$log); \
	  idle=$$(awk '/^SRAM IDLE / { sum += $$NF } END { print sum + 0 }' $$log); \
	  last=$$(grep -v -e '^- ' -e '^SRAM IDLE ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log \
	     && [ $$macros -eq $(SRAM_IDLE_READ_MACROS) ]; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf '%-13s %s  %6.1f s  %d macros, %d reads, %d idle macro cycles\n' \
	    $$run $$verdict $$seconds $$macros $$reads $$idle; \
	  [ $$status -eq 124 ] && echo "    did not end within $(SRAM_IDLE_READ_TIMEOUT_S) s"; \
	  [ $$verdict = FAIL ] && { grep -m 3 "BENCH ERROR" $$log; grep -v -e '^- ' -e '^SRAM IDLE ' $$log | tail -n 2; } \
	    | cut -c1-160 | sed 's/^/    /'; \
	done; \
	awk -v now=$$(date +%s.%N) -v start=$$start 'BEGIN { printf "runs took %.1f s\n", now - start }'; \
	if [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then \
	  echo "SRAM IDLE READ: PASS ($$passed of $$passed runs)"; \
	else \
	  echo "SRAM IDLE READ: FAIL ($$failed of $$((passed + failed)) runs)"; exit 1; \
	fi
