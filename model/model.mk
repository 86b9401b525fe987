# reference model checks and testbench vectors

PYTHON ?= python3
VECTOR_DIR := tests/cases/vectors
MODEL_SCRATCH := build/model/vectors

.PHONY: vectors model-check

vectors:
	$(PYTHON) model/gen_vectors.py --out $(VECTOR_DIR)

# The committed vectors must be exactly what the model writes today.
model-check:
	$(PYTHON) model/test_model.py
	rm -rf $(MODEL_SCRATCH)
	$(PYTHON) model/gen_vectors.py --check-landing --out $(MODEL_SCRATCH)
	test -d $(VECTOR_DIR)
	diff -r -q $(VECTOR_DIR) $(MODEL_SCRATCH)
