# Model checks of the surviving mutants, outside CI

PROOFS_DIR := build/proofs

.PHONY: mutant-proofs

mutant-proofs:
	$(PYTHON) proofs/mutant_proofs.py --out $(PROOFS_DIR) --jobs $(THREADS)
