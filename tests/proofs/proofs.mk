# the list builder's surviving mutant against the RTL, by k-induction on a miter of both
.PHONY: mutant-proof

MUTANT_PROOF_DIR = $(RESULTS_DIR)/mutant_proof
MUTANT_CONDITION ?= 1'b1

mutant-proof:
	@mkdir -p $(LOG_DIR)
	tests/proofs/mutant_proof.sh $(MUTANT_PROOF_DIR) "$(MUTANT_CONDITION)" 2>&1 | tee $(LOG_DIR)/mutant_proof.log
