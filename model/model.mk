# Reference model cases for the testbench

PYTHON ?= python3
MODEL_CASES := tests/cases
MODEL_SCRATCH := build/model/cases-check

.PHONY: cases cases-check

cases:
	$(PYTHON) model/gen_cases.py --out $(MODEL_CASES) --quiet

# Regenerate into scratch and compare each generated case with the committed one.
cases-check:
	rm -rf $(MODEL_SCRATCH)
	$(PYTHON) model/gen_cases.py --out $(MODEL_SCRATCH) --quiet
	@for case in $(MODEL_SCRATCH)/*/; do \
		name=$$(basename $$case); \
		diff -r -q $$case $(MODEL_CASES)/$$name || { echo "tests/cases/$$name differs from the model, run make cases"; exit 1; }; \
	done
	@echo "tests/cases match the model"
