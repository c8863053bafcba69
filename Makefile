# Huesca-SICD build and checks

SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := build

include tools/tools.mk
include model/model.mk
include flow/flow.mk

.PHONY: all test bench mutants ci signoff lock clean

all: place

lock:
	signoff lock

# Function checks on the RTL
bench: cases-check
	signoff run signoff/sicd.toml --only lock,design,bench

mutants:
	signoff run signoff/sicd.toml --only mutants

# Everything that a landing must pass
test: ci

ci: lock cases-check
	signoff run signoff/sicd.toml --only lock,design,bench
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) flowcheck

signoff: place
	signoff run signoff/sicd.toml

clean:
	rm -rf $(BUILD)/*
