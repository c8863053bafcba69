# Tool commands

THREADS ?= 8

# Synthesis: $(SYNTH) OUT SDC TOP FILES..
SYNTH = gatesyn $(ROOT)/tools/synth.tcl

# Cones of a metal-only ECO onto a Liberty file of the spare kinds: $(SYNTH_SPARES) OUT LIBERTY TOP FILES..
SYNTH_SPARES = gatesyn $(ROOT)/tools/synth_spares.tcl
SYNTH_SPARES_FILES = $(ROOT)/tools/tools.mk $(ROOT)/tools/synth_spares.tcl

# Layout: $(PNR) SCRIPT, with the stage's settings in the environment
PNR = laypnr -threads $(THREADS) -exit
PNR_HOOK = $(ROOT)/tools/hooks/repair.tcl
ECO_HOOK = $(ROOT)/tools/hooks/eco_hold.tcl

# Simulation
SIM = poppy sim

# Zero-delay netlist simulation with the kit's cell models: $(call SIM_GATES,TOP,FILE_LIST)
SIM_GATES = $(SIM) -nospecify --top $(1) -f $(2)

# Equivalence of the placed netlist with the RTL: $(EQUIV) WORK NETLIST STAGES FILES..
EQUIV = bash $(ROOT)/tools/eqcheck.sh

# Files and versions whose change must redo the steps that these tools run
SYNTH_FILES = $(ROOT)/tools/tools.mk $(ROOT)/tools/synth.tcl
PNR_FILES = $(ROOT)/tools/tools.mk $(ROOT)/tools/hooks/repair.tcl
ECO_FILES = $(ROOT)/tools/hooks/eco_hold.tcl
EQUIV_FILES = $(ROOT)/tools/tools.mk $(ROOT)/tools/eqcheck.sh
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Commands of the steps that make test runs, which no package provides
TEST_COMMANDS = gatesyn laypnr eqcheck

# Four-state run on one thread, its build kept in a cache: $(call SIM_FOUR_STATE,CACHE_DIR,FILE_LIST,TOP,DEFINES)
SIM_FOUR_STATE = $(SIM) --threads 1 --cache $(1) -f $(2) --top $(3) $(foreach define,$(4),-D $(define))

# Netlist run of the testbench for activity, with more tops beside it (a dump
# module): $(call SIM_GATES_ACTIVITY,TOPS,FILE_LIST,MODULE). MODULE runs in two
# states from random flop values. In four states the SRAM models' X (before a
# word is written and read) reaches scan_out through the data flops at the
# ends of the chains, and the testbench fails on it. One thread ran faster
# than four.
SIM_GATES_ACTIVITY = $(SIM) -nospecify --threads 1 --two-state=random:1 --two-state-module $(3) $(foreach top,$(1),--top $(top)) -f $(2)
