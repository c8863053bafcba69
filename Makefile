# Huesca-SICD build and checks

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include flow/eco1.mk
include checks/checks.mk

.PHONY: all test bench bench-eco1 mutants layout-checks ci tool-check signoff release checks-eco1 lock clean

all: place

lock:
	signoff lock

# Function checks on the RTL
bench: cases-check
	signoff run signoff/sicd.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# The ECO's configuration with the patches applied to copies of rtl/ and tb/
bench-eco1: cases-check eco1-src
	signoff run signoff/sicd_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/bench_eco1

mutants:
	signoff run signoff/sicd.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function -j 6

# Layout checks up to placement
layout-checks:
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) flowcheck

# Everything that a landing must pass: the function checks and the layout
# checks run side by side.
test: ci

ci: cases-check
	$(MAKE) -j 3 mutants layout-checks bench-eco1

# Commands that no package provides: the sign-off command, OpenROAD and the
# tools of tools/README.rst
tool-check:
	@for tool in signoff openroad $(TEST_COMMANDS); do \
		command -v $$tool > /dev/null || { echo "missing command $$tool, which no package provides (see README.md and tools/README.rst)"; exit 1; }; \
	done

# Sign-off of both layouts: route 9 as released in 1.1, and route 9 with
# ECO 1. The two sign-off runs go one after the other, because side by side
# they ran out of the machine's 48 GB in the release 1.2 run. The own checks
# follow on each layout, and the target fails if any of them fails.
ECO1_CHECKS = FLOW_RUN=$(ECO1_RUN) FLOW_BUILD=$(ECO1_BUILD) HANDOFF=$(ECO1_BUILD)/handoff CHECKS_BUILD=$(ECO1_BUILD)/checks

signoff: final handoff eco1-handoff
	status=0; \
	signoff run signoff/sicd.toml || status=1; \
	signoff run signoff/sicd_eco1.toml || status=1; \
	$(MAKE) -j 4 checks || status=1; \
	$(MAKE) -j 4 $(ECO1_CHECKS) checks || status=1; \
	exit $$status

# Release run: the sign-off runs with the release bars, where nothing may be
# open, and the project's own checks, which run whatever the sign-off gives.
release: final handoff eco1-handoff
	status=0; \
	signoff run signoff/sicd.toml --release --out $(BUILD)/signoff/release || status=1; \
	signoff run signoff/sicd_eco1.toml --release --out $(BUILD)/signoff/release_eco1 || status=1; \
	$(MAKE) -j 4 checks || status=1; \
	$(MAKE) -j 4 $(ECO1_CHECKS) checks || status=1; \
	exit $$status

# The ECO's own checks on its layout
checks-eco1:
	$(MAKE) -j 4 $(ECO1_CHECKS) checks

clean:
	rm -rf $(BUILD)/*
