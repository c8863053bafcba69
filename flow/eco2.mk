# Metal-only ECO 2 on the base layout's spare cells

ECO2_BUILD   := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_BUILD)/src
ECO2_RUN     := $(ECO2_BUILD)/run
ECO2_PATCHES ?= tests/cases/eco2_test.patch
ECO2_RTL      = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))
ECO2_START   := $(FLOW_BUILD)/run/final
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: eco2-goal eco2-src eco2-synth eco2-cones eco2-edit eco2-route eco2-repair eco2-timing eco2 eco2-base-timing eco2-checks eco2-checks-faults

# The stage macros log into FLOW_RUN, which these targets set privately.
$(ECO2_BUILD)/synth/sicd.v $(ECO2_RUN)/eco2_cones.summary $(ECO2_RUN)/eco2_edit.summary \
  $(ECO2_RUN)/eco2_route.summary $(ECO2_RUN)/eco2_repair.summary $(ECO2_RUN)/eco2_timing.summary $(ECO2_RUN)/final.def \
  $(ECO2_RUN)/final.gds $(ECO2_RUN)/final.summary $(ECO2_RUN)/reports/gds_layers.rpt: private FLOW_RUN := $(ECO2_RUN)

# Patched sources
# Each patch must apply exactly, with no fuzz, to copies of rtl/ and tb/.
# The ECO's design description is design.json with its RTL and testbench
# files taken from the copies.
eco2-src: $(ECO2_SRC)/patches.txt

$(ECO2_BUILD)/src.stamp: FORCE
	$(call stamp,$(shell find rtl tb -type f | sort) $(ECO2_PATCHES) design.json,patches: $(ECO2_PATCHES))

$(ECO2_SRC)/patches.txt: $(ECO2_BUILD)/src.stamp
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  echo "eco2-src: $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO2_SRC) -i $$(realpath $$patch) || exit 1; \
	done
	@{ echo "# patches applied by make eco2-src"; for patch in $(ECO2_PATCHES); do sha256sum $$patch; done; } > $@
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + f for f in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + f for f in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=1)' $(ECO2_SRC) $(ECO2_BUILD)/design.json

# Synthesis of the patched RTL, as make synth does it
eco2-synth: $(ECO2_BUILD)/synth/sicd.v

$(ECO2_BUILD)/synth.stamp: $(ECO2_SRC)/patches.txt FORCE
	$(call stamp,$(ECO2_RTL) $(FUNC_SDC) $(SYNTH_FILES),$(SYNTH_VERSION))

$(ECO2_BUILD)/synth/sicd.v: $(ECO2_BUILD)/synth.stamp
	rm -rf $(ECO2_BUILD)/synth
	$(call timed,synth,$(SYNTH) $(ECO2_BUILD)/synth $(FUNC_SDC) sicd $(ECO2_RTL))
	@grep -h "FLOW-040" $(ECO2_RUN)/synth.log

# Changed cones
# Found by function between the base layout's netlist and the patched one, cut at
# every net that the base layout already has, and mapped onto the spare kinds. The
# report gives the nets that the edit is expected to route again.
eco2-cones: $(ECO2_RUN)/eco2_cones.summary

$(ECO2_RUN)/eco2_cones.stamp: $(ECO2_BUILD)/synth/sicd.v FORCE
	$(call stamp,$(FLOW_BUILD)/synth/sicd.v $(ECO2_BUILD)/synth/sicd.v $(ECO2_START).def flow/eco_cones.py $(SYNTH_SPARES_FILES),$(SYNTH_VERSION))

$(ECO2_RUN)/eco2_cones.summary: $(ECO2_RUN)/eco2_cones.stamp
	@mkdir -p $(ECO2_RUN)/reports
	$(call timed,eco2_cones,python3 flow/eco_cones.py --mode spares --prefix eco2_ --mapper "$(SYNTH_SPARES)" \
	  --old $(FLOW_BUILD)/synth/sicd.v --new $(ECO2_BUILD)/synth/sicd.v --layout $(ECO2_START).def --work $(ECO2_RUN)/cones \
	  --edit $(ECO2_RUN)/eco2_edit.txt --report $(ECO2_RUN)/reports/eco2_cones.rpt)
	@sed -n 's/^eco_cones: //p' $(ECO2_RUN)/eco2_cones.log > $@
	@cat $@
	$(eco2_goal)

# The nets_rerouted goal of the ECO's sign-off configuration is the cone
# step's estimate, written between its two marker lines. A scratch patch
# names a copy of the configuration in ECO2_CONFIG.
ECO2_CONFIG ?= signoff/sicd_eco2.toml
ECO2_GOAL_BEGIN := \# nets_rerouted goal, written by make eco2-cones
ECO2_GOAL_END := \# end of the nets_rerouted goal

define eco2_goal
@estimate=$$(awk '$$1 == "nets_estimate" {print $$2}' $(ECO2_RUN)/eco2_cones.summary); \
  test -n "$$estimate" || { echo "eco2-goal: no nets_estimate in $(ECO2_RUN)/eco2_cones.summary"; exit 1; }; \
  grep -qx "$(ECO2_GOAL_BEGIN)" $(ECO2_CONFIG) && grep -qx "$(ECO2_GOAL_END)" $(ECO2_CONFIG) || \
    { echo "eco2-goal: $(ECO2_CONFIG) lacks the marker lines of the goal"; exit 1; }; \
  awk -v estimate=$$estimate -v begin="$(ECO2_GOAL_BEGIN)" -v end="$(ECO2_GOAL_END)" \
    '$$0 == begin {print; print "[[goal]]"; print "figure = \"nets_rerouted\""; print "max = " estimate; skip = 1; next} \
     $$0 == end {skip = 0} !skip {print}' $(ECO2_CONFIG) > $(ECO2_CONFIG).new && mv $(ECO2_CONFIG).new $(ECO2_CONFIG); \
  echo "eco2-goal: nets_rerouted at most $$estimate in $(ECO2_CONFIG)"
endef

# The goal again from the last cone step, without running it
eco2-goal:
	$(eco2_goal)

# Edit
# Starts from the base layout's final database, fill included. The new cells take
# free spares, the points move onto the new cones, freed cells are tied off,
# and the global route is updated for the nets whose pins changed.
ECO2_ENV = FLOW_RUN=$(ECO2_RUN) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC)

eco2-edit: $(ECO2_RUN)/eco2_edit.summary

$(ECO2_RUN)/eco2_edit.stamp: $(ECO2_RUN)/eco2_cones.summary FORCE
	$(call stamp,$(ECO2_START).odb $(ECO2_RUN)/eco2_edit.txt flow/eco2_edit.tcl flow/libraries.tcl $(PNR_FILES),$(PNR_VERSION))

$(ECO2_RUN)/eco2_edit.summary: $(ECO2_RUN)/eco2_edit.stamp
	$(call timed,eco2_edit,$(ECO2_ENV) FLOW_START=$(ECO2_START).odb FLOW_EDIT=$(ECO2_RUN)/eco2_edit.txt $(PNR) flow/eco2_edit.tcl)
	@cat $@

# Detailed routing of the touched nets
eco2-route: $(ECO2_RUN)/eco2_route.summary

$(ECO2_RUN)/eco2_route.stamp: $(ECO2_RUN)/eco2_edit.summary FORCE
	$(call stamp,$(ECO2_RUN)/eco2_edit.odb flow/eco2_route.tcl flow/libraries.tcl $(PNR_FILES),$(PNR_VERSION))

$(ECO2_RUN)/eco2_route.summary: $(ECO2_RUN)/eco2_route.stamp
	$(call timed,eco2_route,$(ECO2_ENV) $(PNR) flow/eco2_route.tcl)
	@awk '/DRT-0199/ {count = $$NF + 0} END {print "router_violations", count}' $(ECO2_RUN)/eco2_route.log >> $@
	@cat $@

# Hold repair with spare buffers alone, where an end misses
eco2-repair: $(ECO2_RUN)/eco2_repair.summary

$(ECO2_RUN)/eco2_repair.stamp: $(ECO2_RUN)/eco2_route.summary FORCE
	$(call stamp,$(ECO2_RUN)/eco2_route.odb $(ECO2_RUN)/spares_used_edit.txt flow/eco2_repair.tcl flow/eco2_corners.tcl flow/shift_mode.tcl flow/port_budgets.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_FILES),$(PNR_VERSION))

$(ECO2_RUN)/eco2_repair.summary: $(ECO2_RUN)/eco2_repair.stamp
	$(call timed,eco2_repair,$(ECO2_ENV) FLOW_HOOK=$(PNR_HOOK) $(PNR) flow/eco2_repair.tcl)
	@awk '/DRT-0199/ {count = $$NF + 0; seen = 1} END {if (seen) print "router_violations", count}' $(ECO2_RUN)/eco2_repair.log >> $@
	@cat $@

# Timing at SS, TT and FF in both modes
# The stage stops where an end still misses or a rerouted clock net moves its
# latency by more than ECO2_CLOCK_STEP ps. ECO2_BASE times the base layout's final
# database the same way, with the clock nets that the route wired again, for
# the figures before the edit.
ECO2_BASE := $(ECO2_BUILD)/base
ECO2_CLOCK_STEP ?= 1.0
ECO2_TIMING_FILES = flow/eco2_timing.tcl flow/eco2_corners.tcl flow/shift_mode.tcl flow/port_budgets.tcl flow/rc.tcl flow/libraries.tcl \
  $(FUNC_SDC) $(SHIFT_SDC) $(PNR_FILES)

eco2-timing: $(ECO2_RUN)/eco2_timing.summary

$(ECO2_RUN)/eco2_timing.stamp: $(ECO2_RUN)/eco2_repair.summary $(ECO2_BASE)/base_timing.summary FORCE
	$(call stamp,$(ECO2_RUN)/eco2_repair.odb $(ECO2_BASE)/base_timing.summary $(ECO2_TIMING_FILES),$(PNR_VERSION) step $(ECO2_CLOCK_STEP))

$(ECO2_RUN)/eco2_timing.summary: $(ECO2_RUN)/eco2_timing.stamp
	$(call timed,eco2_timing,$(ECO2_ENV) FLOW_TIMING_DB=$(ECO2_RUN)/eco2_repair.odb FLOW_TIMING_TAG=eco2_timing FLOW_HOOK=$(PNR_HOOK) \
	  FLOW_TIMING_REROUTED=$(ECO2_RUN)/reports/eco2_rerouted.rpt FLOW_TIMING_BASE=$(ECO2_BASE)/base_timing FLOW_CLOCK_STEP_PS=$(ECO2_CLOCK_STEP) \
	  $(PNR) flow/eco2_timing.tcl)
	@grep -h "^eco2: port reference" $(ECO2_RUN)/eco2_timing.log
	@cat $(ECO2_RUN)/reports/eco2_timing_clocks.rpt
	@cat $@

eco2-base-timing: $(ECO2_BASE)/base_timing.summary

$(ECO2_BASE)/base_timing.stamp: $(ECO2_RUN)/eco2_route.summary FORCE
	$(call stamp,$(ECO2_START).odb $(ECO2_RUN)/reports/eco2_rerouted.rpt $(ECO2_TIMING_FILES),$(PNR_VERSION))

$(ECO2_BASE)/base_timing.summary: $(ECO2_BASE)/base_timing.stamp
	@mkdir -p $(ECO2_BASE)/reports
	FLOW_RUN=$(ECO2_BASE) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_TIMING_DB=$(ECO2_START).odb FLOW_TIMING_TAG=base_timing \
	  FLOW_TIMING_REROUTED=$(ECO2_RUN)/reports/eco2_rerouted.rpt FLOW_TIMING_REPORT_ONLY=1 FLOW_HOOK=$(PNR_HOOK) \
	  $(PNR) flow/eco2_timing.tcl > $(ECO2_BASE)/base_timing.log 2>&1 || { tail -20 $(ECO2_BASE)/base_timing.log; exit 1; }
	@cat $@

# Final database, GDS and the flow's final reports, and the GDS layers that
# differ from the base layout's, which are the masks that the change would cut
eco2: $(ECO2_RUN)/final.gds $(ECO2_RUN)/final.summary $(ECO2_RUN)/reports/gds_layers.rpt

$(ECO2_RUN)/finish.stamp: $(ECO2_RUN)/eco2_timing.summary FORCE
	$(call stamp,$(ECO2_RUN)/eco2_repair.odb flow/eco2_finish.tcl flow/libraries.tcl $(PNR_FILES),$(PNR_VERSION))

$(ECO2_RUN)/final.def: $(ECO2_RUN)/finish.stamp
	$(call timed,finish,$(ECO2_ENV) $(PNR) flow/eco2_finish.tcl)

$(ECO2_RUN)/gds.stamp: $(ECO2_RUN)/final.def FORCE
	$(call stamp,$(ECO2_RUN)/final.def flow/gds_merge.py,$(KLAYOUT_VERSION))

$(ECO2_RUN)/final.gds: $(ECO2_RUN)/gds.stamp
	$(call timed,gds_merge,$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(ECO2_RUN)/final.def -rd gds_file=$@)
	@grep -h "^gds_merge:" $(ECO2_RUN)/gds_merge.log

$(ECO2_RUN)/reports/gds_layers.rpt: $(ECO2_RUN)/final.gds
	@test -n "$(KLAYOUT_PYTHON)" || { echo "gds_layer_diff: no Python with KLayout's module (KLAYOUT_PYTHON)"; exit 1; }
	$(call timed,gds_layer_diff,$(KLAYOUT_PYTHON) flow/gds_layer_diff.py $(ECO2_START).gds $< --report $@)
	@grep -h "^gds_layer_diff:" $(ECO2_RUN)/gds_layer_diff.log

$(ECO2_RUN)/report_final.stamp: $(ECO2_RUN)/final.def FORCE
	$(call stamp,$(ECO2_RUN)/final.odb flow/report_final.tcl flow/slvt_share.tcl flow/leakage.tcl flow/shift_mode.tcl flow/port_budgets.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_FILES),$(PNR_VERSION))

# The final report tells spares by their names. A used spare is a functional
# cell, so the length of the list of used spares moves from spare_cells to
# cells.
$(ECO2_RUN)/final.summary: $(ECO2_RUN)/report_final.stamp
	$(call timed,report_final,$(ECO2_ENV) $(PNR) flow/report_final.tcl)
	@used=$$(grep -c . $(ECO2_RUN)/spares_used.txt); \
	  awk -v used=$$used '$$1 == "cells" {$$2 += used} $$1 == "spare_cells" {$$2 -= used} {print}' $@ > $@.new && mv $@.new $@
	@cat $@

# The project's own checks on the ECO layout: scan shift through every chain,
# reset with no unknown control output, the layout targets, and the floorplan
# and spare check. The scan shift, the targets and the spare check read the
# list of used spares, and the spare check the list of freed cells. Each runs
# whatever the others give, and the target fails if any fails.
ECO2_CHECKS := $(ECO2_BUILD)/checks

eco2-checks: $(ECO2_RUN)/final.gds $(ECO2_RUN)/final.summary
	@status=0; \
	for check in check-scan check-reset check-targets check-floorplan-eco; do \
	  $(MAKE) --no-print-directory CHECKS_BUILD=$(ECO2_CHECKS) CHECK_NETLIST=$(ECO2_RUN)/final.v CHECK_DEF=$(ECO2_RUN)/final.def \
	    CHECK_SYNTH=$(ECO2_BUILD)/synth/sicd.v CHECK_FLOORPLAN_NETLIST=$(ECO2_BUILD)/synth/sicd.v \
	    CHECK_SPARES_USED=$(ECO2_RUN)/spares_used.txt CHECK_SPARES_FREED=$(ECO2_RUN)/spares_freed.txt CHECK_SPARES_CONSTANTS=$(ECO2_RUN)/spares_constants.txt $$check || status=1; \
	done; \
	exit $$status

# Bad inputs of the checks on the ECO layout, each of which must fail: one
# input of the first freed cell cut from its tie net, and the list of used
# spares without the line of its spare flop (or its first line where the ECO
# took no flop), which the spare check and the scan shift must both refuse
ECO2_FAULTS := $(ECO2_CHECKS)/faults
ECO2_FLOWCHECK = FLOW_NETLIST=$(ECO2_BUILD)/synth/sicd.v FLOW_SPARES=$(FLOW_RUN)/spares.txt \
  FLOW_SPARES_FREED=$(ECO2_RUN)/spares_freed.txt FLOW_SPARES_CONSTANTS=$(ECO2_RUN)/spares_constants.txt $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

eco2-checks-faults: $(ECO2_RUN)/final.def
	@mkdir -p $(ECO2_FAULTS)
	@test -s $(ECO2_RUN)/spares_freed.txt || { echo "eco2-checks-faults: the ECO freed no cell"; exit 1; }
	freed=$$(head -1 $(ECO2_RUN)/spares_freed.txt | cut -d' ' -f1); \
	awk -v cut="( $$freed " '!done && index($$0, cut) {at = index($$0, cut); rest = substr($$0, at + 2); \
	  $$0 = substr($$0, 1, at - 1) substr(rest, index(rest, ")") + 2); done = 1} {print}' $(ECO2_RUN)/final.def > $(ECO2_FAULTS)/untied_freed.def && \
	! ( FLOW_DEF=$(ECO2_FAULTS)/untied_freed.def FLOW_SPARES_USED=$(ECO2_RUN)/spares_used.txt $(ECO2_FLOWCHECK) ) > $(ECO2_FAULTS)/untied_freed.log 2>&1 && \
	grep -F "of a freed cell is not tied" $(ECO2_FAULTS)/untied_freed.log | grep -F "$$freed/"
	flop=$$(grep -m 1 -o "^spare_c[0-9]*_flop" $(ECO2_RUN)/spares_used.txt); \
	dropped=$${flop:-$$(head -1 $(ECO2_RUN)/spares_used.txt | cut -d' ' -f1)}; \
	grep -v "^$$dropped " $(ECO2_RUN)/spares_used.txt > $(ECO2_FAULTS)/spares_used.txt && \
	! ( FLOW_DEF=$(ECO2_RUN)/final.def FLOW_SPARES_USED=$(ECO2_FAULTS)/spares_used.txt $(ECO2_FLOWCHECK) ) > $(ECO2_FAULTS)/used_list.log 2>&1 && \
	grep -m 2 "FAIL: .*$$dropped" $(ECO2_FAULTS)/used_list.log && \
	if [ -n "$$flop" ]; then \
	  ! ( $(call scan_shift,$(ECO2_RUN)/final.v,$(ECO2_FAULTS)/scan_shift,$(ECO2_FAULTS)/spares_used.txt) ) > $(ECO2_FAULTS)/scan_shift.log 2>&1 && \
	  grep "FAIL the chains hold .* flops, the netlist" $(ECO2_FAULTS)/scan_shift.log; \
	else echo "eco2-checks-faults: the ECO took no spare flop, so the scan shift has no bad list"; fi
	@echo "eco2-checks-faults: every bad input failed its check"
