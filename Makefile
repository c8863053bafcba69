# Huesca-SICD build and checks

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include checks/checks.mk
include tb/campaign.mk
include flow/eco2.mk

.PHONY: all test bench mutants layout-checks ci tool-check signoff release lock clean

all: place

lock:
	signoff lock

# Function checks on the RTL
bench: cases-check
	signoff run signoff/sicd.toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run signoff/sicd.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j 6

# Layout checks up to placement
layout-checks:
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) flowcheck

# Everything that a landing must pass: the function checks, the runs at 64
# engines and the layout checks, side by side.
test: ci

ci: cases-check
	$(MAKE) -j 3 mutants layout-checks bench-engines

# Commands that no package provides: the sign-off command, OpenROAD and the
# tools of tools/README.rst
tool-check:
	@for tool in signoff openroad $(TEST_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "missing command $$tool, which no package provides (see README.md and tools/README.rst)"; exit 1; }; \
	done

# Sign-off of the layout, then the project's own checks on it. The target
# fails if either fails.
signoff: final handoff
	status=0; \
	signoff run signoff/sicd.toml || status=1; \
	$(MAKE) -j 4 checks || status=1; \
	exit $$status

# Release run: the sign-off run with the release bars, where nothing may be
# open, and the project's own checks, which run whatever the sign-off gives.
release: final handoff
	status=0; \
	signoff run signoff/sicd.toml --release --out $(BUILD)/signoff/release || status=1; \
	$(MAKE) -j 4 checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
