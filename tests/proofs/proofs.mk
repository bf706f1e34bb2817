# the list builder's mutants 107 and 28 against the RTL, by k-induction on a miter of both
.PHONY: mutant-proof

MUTANT_PROOF_DIR = $(RESULTS_DIR)/mutant_proof
MUTANT_CONDITION ?=
MUTANT_ARM ?=

# both proofs at once, each in its own folder and log
mutant-proof:
	@mkdir -p $(LOG_DIR)
	tests/proofs/mutant_proof.sh $(MUTANT_PROOF_DIR)/107 107 "$(MUTANT_CONDITION)" > $(LOG_DIR)/mutant_proof_107.log 2>&1 & first=$$!; \
	second_status=0; tests/proofs/mutant_proof.sh $(MUTANT_PROOF_DIR)/28 28 "$(MUTANT_ARM)" > $(LOG_DIR)/mutant_proof_28.log 2>&1 || second_status=$$?; \
	first_status=0; wait $$first || first_status=$$?; \
	cat $(LOG_DIR)/mutant_proof_107.log $(LOG_DIR)/mutant_proof_28.log; \
	test $$first_status -eq 0 && test $$second_status -eq 0
