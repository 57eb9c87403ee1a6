# MUTANT PROOFS
# The mutants that the sign-off draw of the top left alive, each proved
# equal to the original RTL on the module that holds it. Every proof must
# pass, and each proof must find the difference in its bad case.
MUTANT_PROOFS ?= $(BUILD)/mutant_proofs
MUTANT_CASES := tests/cases/mutants
CREDIT_BANK_RTL := rtl/mcw_credit_bank.sv rtl/mcw_clock_gate.sv
CREDIT_BANK_PROOF = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_VT="$(SYNTH_VT)" EQUIV_LIBS="$(EQUIV_LIBS)" \
  THREADS=$(CHECK_THREADS) tools/mutant_proof.sh mcw_credit_bank

# $(1) command that passes with exit 0
mutant_proof = if $(1); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;

# $(1) command that must end in a difference, exit 1
mutant_refuted = $(1); status=$$?; if [ $$status -eq 1 ]; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "bad case not refuted (exit $$status)"; fi;

.PHONY: mutant-proofs test-mutant-proofs

mutant-proofs: $(PLATFORM_READY)
	@passed=0; failed=0; \
	$(call mutant_proof,$(CREDIT_BANK_PROOF) $(MUTANT_CASES)/credit_bank_count_a.patch \
	  $(MUTANT_PROOFS)/credit_bank_count_a $(CREDIT_BANK_RTL)) \
	$(call mutant_proof,checks/slot_queue_proof.sh $(MUTANT_CASES)/slot_queue_entry140_reset.patch 140 \
	  $(MUTANT_PROOFS)/slot_queue_entry140_reset) \
	$(call mutant_proof,checks/slot_queue_proof.sh $(MUTANT_CASES)/slot_queue_entry32_reset.patch 32 \
	  $(MUTANT_PROOFS)/slot_queue_entry32_reset) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

test-mutant-proofs: $(PLATFORM_READY)
	@passed=0; failed=0; \
	$(call mutant_refuted,$(CREDIT_BANK_PROOF) $(MUTANT_CASES)/credit_bank_count_a_dropped.patch \
	  $(MUTANT_PROOFS)/credit_bank_count_a_dropped $(CREDIT_BANK_RTL)) \
	$(call mutant_refuted,checks/slot_queue_proof.sh $(MUTANT_CASES)/slot_queue_entry0_push.patch 0 \
	  $(MUTANT_PROOFS)/slot_queue_entry0_push) \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
