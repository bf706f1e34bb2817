# the list builder's mutants 107 and 28 against the RTL, by k-induction on a miter of both,
# and the CCE store's mutants 8 and 95, whose idle reads the assembler is proved not to use
.PHONY: mutant-proof

MUTANT_PROOF_DIR = $(RESULTS_DIR)/mutant_proof
MUTANT_CONDITION ?=
MUTANT_ARM ?=
MUTANT_PIN ?=
MUTANT_ENABLE ?=

# all four proofs at once, each in its own folder and log
mutant-proof:
	@mkdir -p $(LOG_DIR)
	tests/proofs/mutant_proof.sh $(MUTANT_PROOF_DIR)/107 107 "$(MUTANT_CONDITION)" > $(LOG_DIR)/mutant_proof_107.log 2>&1 & list_first=$$!; \
	tests/proofs/mutant_proof.sh $(MUTANT_PROOF_DIR)/28 28 "$(MUTANT_ARM)" > $(LOG_DIR)/mutant_proof_28.log 2>&1 & list_second=$$!; \
	tests/proofs/sram_proof.sh $(MUTANT_PROOF_DIR)/8 8 "$(MUTANT_PIN)" > $(LOG_DIR)/mutant_proof_8.log 2>&1 & store_first=$$!; \
	tests/proofs/sram_proof.sh $(MUTANT_PROOF_DIR)/95 95 "$(MUTANT_ENABLE)" > $(LOG_DIR)/mutant_proof_95.log 2>&1 & store_second=$$!; \
	status=0; \
	for job in $$list_first $$list_second $$store_first $$store_second; do wait $$job || status=1; done; \
	cat $(LOG_DIR)/mutant_proof_107.log $(LOG_DIR)/mutant_proof_28.log $(LOG_DIR)/mutant_proof_8.log $(LOG_DIR)/mutant_proof_95.log; \
	test $$status -eq 0
