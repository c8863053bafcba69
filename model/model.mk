# Reference model cases for the testbench

PYTHON ?= python3
MODEL_CASES := tests/cases
MODEL_SCRATCH := build/model/cases-check

.PHONY: cases cases-check

# Random cases kept from the campaign are folders random_SEED, drawn again from their seed.
MODEL_RANDOM = $(patsubst $(MODEL_CASES)/random_%,%,$(wildcard $(MODEL_CASES)/random_*))

cases:
	$(PYTHON) model/gen_cases.py --out $(MODEL_CASES) --quiet
	@for seed in $(MODEL_RANDOM); do \
		$(PYTHON) model/gen_random.py $$seed --out $(MODEL_CASES)/random_$$seed --kept $(MODEL_CASES)/random_$$seed --quiet || exit 1; \
	done

# Regenerate into scratch and compare each generated case with the committed one.
cases-check:
	rm -rf $(MODEL_SCRATCH)
	$(PYTHON) model/gen_cases.py --out $(MODEL_SCRATCH) --quiet
	@for seed in $(MODEL_RANDOM); do \
		$(PYTHON) model/gen_random.py $$seed --out $(MODEL_SCRATCH)/random_$$seed --kept $(MODEL_CASES)/random_$$seed --quiet || exit 1; \
	done
	@for case in $(MODEL_SCRATCH)/*/; do \
		name=$$(basename $$case); \
		diff -r -q $$case $(MODEL_CASES)/$$name || { echo "tests/cases/$$name differs from the model, run make cases"; exit 1; }; \
	done
	@echo "tests/cases match the model"
