# Equivalence proofs of surviving mutants

PROOF_WORK = $(BUILD)/mutant_proofs
MUTANT_PROOFS = pointer_j1_in_h3 b2_count_increment store_read_address descrambler_flush_reset payload_valid_reset \
  bist_wait_reset

.PHONY: mutant_proofs mutant_proofs_fail

mutant_proofs:
	for case in $(MUTANT_PROOFS); do \
	  python3 tests/mutants/prove.py $$case --work $(PROOF_WORK)/$$case || exit 1; \
	done

# Expect each proof to fail on a difference that the testbench can see
mutant_proofs_fail:
	@mkdir -p $(PROOF_WORK)
	for case in $(MUTANT_PROOFS); do \
	  python3 tests/mutants/prove.py $$case --difference --work $(PROOF_WORK)/$$case.difference \
	    > $(PROOF_WORK)/$$case.difference.log 2>&1; test $$? -eq 1 || exit 1; \
	  grep "prove: FAIL, $$case difference differs from the RTL" $(PROOF_WORK)/$$case.difference.log || exit 1; \
	done
	@echo "every proof failed on its difference as it must"
