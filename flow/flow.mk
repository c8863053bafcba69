# Layout flow of sicd

FLOW_BUILD := $(BUILD)/flow
FLOW_RUN   := $(FLOW_BUILD)/run
FUNC_SDC   := constraints/sicd_func.sdc
SHIFT_SDC  := constraints/sicd_shift.sdc
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
OPENROAD   ?= openroad
CONVERT    ?= convert
KLAYOUT    ?= klayout
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)
PICTURE    ?= runs/sicd_placed.png
ROUTED_PICTURE ?= runs/sicd_routed.png

STAGE_ENV = FLOW_RUN=$(FLOW_RUN) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_NETLIST=$(FLOW_BUILD)/synth/sicd.v

.PHONY: synth floorplan place clock_tree global_route route eco final routed_picture picture equivalence early flowcheck flow-times hold-groups handoff views FORCE

# A stage reruns when the contents of its inputs change, not their dates. Its
# stamp file holds the hashes of its inputs and is rewritten only when they
# differ, so make sees a new date only then.
# $(call stamp,FILES,TEXT): the hashes of FILES and TEXT, into $@ when changed
define stamp
@mkdir -p $(@D)
@test -n "$(strip $(1))" || { echo "$@: no inputs"; exit 1; }
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,NAME,COMMAND): run COMMAND with its log, and note its wall time
define timed
@mkdir -p $(FLOW_RUN)
@echo "flow: $(1)"
@start=$$(date +%s); \
  if ! $(2) > $(FLOW_RUN)/$(1).log 2>&1; then tail -30 $(FLOW_RUN)/$(1).log; exit 1; fi; \
  echo "$(1) $$(( $$(date +%s) - start ))" >> $(FLOW_RUN)/times.txt
endef

# Synthesis
synth: $(FLOW_BUILD)/synth/sicd.v

$(FLOW_BUILD)/synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files (design.json)"; exit 1; }
	$(call stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_FILES),$(SYNTH_VERSION))

$(FLOW_BUILD)/synth/sicd.v: $(FLOW_BUILD)/synth.stamp
	rm -rf $(FLOW_BUILD)/synth
	$(call timed,synth,$(SYNTH) $(FLOW_BUILD)/synth $(FUNC_SDC) sicd $(RTL_FILES))
	@grep -h "FLOW-040" $(FLOW_RUN)/synth.log

# Floorplan and power grid
floorplan: $(FLOW_RUN)/power_grid.odb

$(FLOW_RUN)/floorplan.stamp: $(FLOW_BUILD)/synth/sicd.v FORCE
	$(call stamp,$(FLOW_BUILD)/synth/sicd.v flow/floorplan.tcl flow/pins.tcl flow/libraries.tcl $(FUNC_SDC) $(PNR_FILES),$(PNR_VERSION))

$(FLOW_RUN)/floorplan.odb: $(FLOW_RUN)/floorplan.stamp
	$(call timed,floorplan,$(STAGE_ENV) $(PNR) flow/floorplan.tcl)
	@grep -h "^floorplan:" $(FLOW_RUN)/floorplan.log

$(FLOW_RUN)/power_grid.stamp: $(FLOW_RUN)/floorplan.odb FORCE
	$(call stamp,$(FLOW_RUN)/floorplan.odb flow/power_grid.tcl flow/libraries.tcl,)

$(FLOW_RUN)/power_grid.odb: $(FLOW_RUN)/power_grid.stamp
	$(call timed,power_grid,$(STAGE_ENV) $(PNR) flow/power_grid.tcl)

# Scan and placement
place: $(FLOW_RUN)/detail_place.def

$(FLOW_RUN)/scan_swap.stamp: $(FLOW_RUN)/power_grid.odb FORCE
	$(call stamp,$(FLOW_RUN)/power_grid.odb flow/scan_swap.tcl flow/libraries.tcl,)

$(FLOW_RUN)/scan_swap.odb: $(FLOW_RUN)/scan_swap.stamp
	$(call timed,scan_swap,$(STAGE_ENV) $(PNR) flow/scan_swap.tcl)
	@grep -h "^scan_swap:" $(FLOW_RUN)/scan_swap.log

$(FLOW_RUN)/global_place_first.stamp: $(FLOW_RUN)/scan_swap.odb FORCE
	$(call stamp,$(FLOW_RUN)/scan_swap.odb flow/global_place.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC),)

$(FLOW_RUN)/global_place_first.odb: $(FLOW_RUN)/global_place_first.stamp
	$(call timed,global_place_first,$(STAGE_ENV) FLOW_FROM=scan_swap FLOW_TO=global_place_first $(PNR) flow/global_place.tcl)

$(FLOW_RUN)/scan_stitch.stamp: $(FLOW_RUN)/global_place_first.odb FORCE
	$(call stamp,$(FLOW_RUN)/global_place_first.odb flow/scan_stitch.tcl flow/libraries.tcl,)

$(FLOW_RUN)/scan_stitch.odb: $(FLOW_RUN)/scan_stitch.stamp
	$(call timed,scan_stitch,$(STAGE_ENV) $(PNR) flow/scan_stitch.tcl)
	@grep -h "^scan_stitch:" $(FLOW_RUN)/scan_stitch.log

# Spare cell clusters, fixed before the last global placement, which then
# places the logic round them
$(FLOW_RUN)/spares.stamp: $(FLOW_RUN)/scan_stitch.odb FORCE
	$(call stamp,$(FLOW_RUN)/scan_stitch.odb flow/spares.tcl flow/libraries.tcl,)

$(FLOW_RUN)/spares.odb: $(FLOW_RUN)/spares.stamp
	$(call timed,spares,$(STAGE_ENV) $(PNR) flow/spares.tcl)
	@grep -h "^spares:" $(FLOW_RUN)/spares.log

$(FLOW_RUN)/global_place.stamp: $(FLOW_RUN)/spares.odb FORCE
	$(call stamp,$(FLOW_RUN)/spares.odb flow/global_place.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC),)

$(FLOW_RUN)/global_place.odb: $(FLOW_RUN)/global_place.stamp
	$(call timed,global_place,$(STAGE_ENV) FLOW_FROM=spares FLOW_TO=global_place FLOW_INCREMENTAL=1 $(PNR) flow/global_place.tcl)

$(FLOW_RUN)/detail_place.stamp: $(FLOW_RUN)/global_place.odb FORCE
	$(call stamp,$(FLOW_RUN)/global_place.odb flow/detail_place.tcl flow/slvt_share.tcl flow/report_place.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(PNR_FILES),$(PNR_VERSION))

$(FLOW_RUN)/detail_place.def: $(FLOW_RUN)/detail_place.stamp
	$(call timed,detail_place,$(STAGE_ENV) FLOW_HOOK=$(PNR_HOOK) $(PNR) flow/detail_place.tcl)
	$(call timed,report_place,$(STAGE_ENV) $(PNR) flow/report_place.tcl)
	@awk '/^Total / {print "overflow", $$NF}' $(FLOW_RUN)/report_place.log >> $(FLOW_RUN)/detail_place.summary
	@cat $(FLOW_RUN)/detail_place.summary

# Clock tree, scan order and repair
clock_tree: $(FLOW_RUN)/clock_repair.def

$(FLOW_RUN)/clock_tree.stamp: $(FLOW_RUN)/detail_place.def FORCE
	$(call stamp,$(FLOW_RUN)/detail_place.odb flow/clock_tree.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(PNR_FILES),$(PNR_VERSION))

$(FLOW_RUN)/clock_tree.odb: $(FLOW_RUN)/clock_tree.stamp
	$(call timed,clock_tree,$(STAGE_ENV) FLOW_HOOK=$(PNR_HOOK) $(PNR) flow/clock_tree.tcl)
	@grep -h "^clock_tree:" $(FLOW_RUN)/clock_tree.log

$(FLOW_RUN)/scan_reorder.stamp: $(FLOW_RUN)/clock_tree.odb FORCE
	$(call stamp,$(FLOW_RUN)/clock_tree.odb flow/scan_reorder.tcl flow/libraries.tcl,)

$(FLOW_RUN)/scan_reorder.odb: $(FLOW_RUN)/scan_reorder.stamp
	$(call timed,scan_reorder,$(STAGE_ENV) $(PNR) flow/scan_reorder.tcl)
	@grep -h "^scan_reorder:" $(FLOW_RUN)/scan_reorder.log

$(FLOW_RUN)/clock_repair.stamp: $(FLOW_RUN)/scan_reorder.odb FORCE
	$(call stamp,$(FLOW_RUN)/scan_reorder.odb flow/clock_repair.tcl flow/slvt_share.tcl flow/shift_mode.tcl flow/port_budgets.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_FILES),$(PNR_VERSION))

$(FLOW_RUN)/clock_repair.def: $(FLOW_RUN)/clock_repair.stamp
	$(call timed,clock_repair,$(STAGE_ENV) FLOW_HOOK=$(PNR_HOOK) $(PNR) flow/clock_repair.tcl)
	@cat $(FLOW_RUN)/clock_repair.summary

# Global routing
global_route: $(FLOW_RUN)/global_route.def

$(FLOW_RUN)/global_route.stamp: $(FLOW_RUN)/clock_repair.def FORCE
	$(call stamp,$(FLOW_RUN)/clock_repair.odb flow/global_route.tcl flow/slvt_share.tcl flow/leakage.tcl flow/shift_mode.tcl flow/port_budgets.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_FILES),$(PNR_VERSION)$(if $(FLOW_SKIP_REPAIR), skip_repair=$(FLOW_SKIP_REPAIR)))

$(FLOW_RUN)/global_route.def: $(FLOW_RUN)/global_route.stamp
	$(call timed,global_route,$(STAGE_ENV) FLOW_HOOK=$(PNR_HOOK) $(PNR) flow/global_route.tcl)
	@awk '/^Total / {overflow = $$NF} /GRT-9010/ && match($$0, /by [0-9]+ tracks/) {overflow = substr($$0, RSTART + 3, RLENGTH - 10)} END {print "overflow", overflow}' $(FLOW_RUN)/global_route.log >> $(FLOW_RUN)/global_route.summary
	@cat $(FLOW_RUN)/global_route.summary

# Power estimate at global routing, on the activity of one testbench run
# (POWER_TEST=realrate for the real-rate run) of the global-route netlist,
# with the SRAM estimates of the limits added. It reads the database that
# make global_route left and never starts the layout stages itself.
POWER_TEST  ?= workload
POWER_SCOPE ?= sicd_tb/dut
POWER_MIN_ANNOTATED_PCT ?= 90
POWER_BUILD := $(FLOW_BUILD)/power_$(POWER_TEST)
POWER_SUMMARY := $(FLOW_RUN)/power_estimate_$(POWER_TEST).summary
POWER_MACRO_MW := $(shell python3 -c 'import tomllib; print(" ".join(f"{cell} {mw}" for cell, mw in tomllib.load(open("signoff/sicd.limits.toml", "rb"))["power"]["macro_mw"].items()))' 2>/dev/null)

.PHONY: power-estimate

$(FLOW_RUN)/global_route.odb:
	@echo "power-estimate: no $@, run make global_route first"; exit 1

# The raw dump holds the nets alone and is removed once the pins have their
# signals, since the workload run's dump takes several gigabytes.
$(POWER_BUILD)/activity.vcd: $(FLOW_RUN)/global_route.odb tb/sicd_tb.sv tb/models/*.v tests/cases/$(POWER_TEST)/*.hex flow/activity_dump.sv flow/vcd_pins.py
	rm -rf $(POWER_BUILD)
	@mkdir -p $(POWER_BUILD)
	$(call timed,power_netlist_$(POWER_TEST),FLOW_RUN=$(FLOW_RUN) POWER_NETLIST=$(POWER_BUILD)/global_route.v $(PNR) flow/power_netlist.tcl)
	python3 checks/netlist_sim.py $(POWER_BUILD)/global_route.v tb/sicd_tb.sv $(POWER_BUILD)
	echo $(abspath flow/activity_dump.sv) >> $(POWER_BUILD)/files.f
	$(call timed,power_sim_$(POWER_TEST),$(call SIM_GATES_ACTIVITY,sicd_tb activity_dump,$(POWER_BUILD)/files.f,sicd) \
	  +test=$(POWER_TEST) +period_ns=1 +activity_vcd=$(POWER_BUILD)/nets.vcd)
	@grep -h "^BENCH PASS" $(FLOW_RUN)/power_sim_$(POWER_TEST).log || { echo "power-estimate: the $(POWER_TEST) run did not end with BENCH PASS"; exit 1; }
	python3 flow/vcd_pins.py $(POWER_BUILD)/global_route.v $(POWER_SCOPE) $(POWER_BUILD)/nets.vcd $@.new
	rm $(POWER_BUILD)/nets.vcd
	mv $@.new $@

power-estimate: $(POWER_BUILD)/activity.vcd
	@rm -f $(POWER_SUMMARY)
	$(call timed,power_estimate_$(POWER_TEST),FLOW_RUN=$(FLOW_RUN) FLOW_SDC=$(FUNC_SDC) POWER_VCD=$< POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_MACRO_MW="$(POWER_MACRO_MW)" POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) POWER_SUMMARY=$(POWER_SUMMARY) $(PNR) flow/power_estimate.tcl)
	@cat $(FLOW_RUN)/reports/power_estimate_$(POWER_TEST).rpt
	@cat $(POWER_SUMMARY)

# Detailed routing
route: $(FLOW_RUN)/detail_route.def

$(FLOW_RUN)/detail_route.stamp: $(FLOW_RUN)/global_route.def FORCE
	$(call stamp,$(FLOW_RUN)/global_route.odb flow/detail_route.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(PNR_FILES),$(PNR_VERSION))

$(FLOW_RUN)/detail_route.def: $(FLOW_RUN)/detail_route.stamp
	$(call timed,detail_route,$(STAGE_ENV) $(PNR) flow/detail_route.tcl)
	@awk '/DRT-0199/ {count = $$NF + 0} END {print "router_violations", count}' $(FLOW_RUN)/detail_route.log >> $(FLOW_RUN)/detail_route.summary
	@cat $(FLOW_RUN)/detail_route.summary

# Timing on extracted wires and repair of what fails
eco: $(FLOW_RUN)/eco.def

$(FLOW_RUN)/eco.stamp: $(FLOW_RUN)/detail_route.def FORCE
	$(call stamp,$(FLOW_RUN)/detail_route.odb flow/eco.tcl flow/slvt_share.tcl flow/shift_mode.tcl flow/port_budgets.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_FILES) $(ECO_FILES),$(PNR_VERSION))

$(FLOW_RUN)/eco.def: $(FLOW_RUN)/eco.stamp
	$(call timed,eco,$(STAGE_ENV) FLOW_HOOK=$(PNR_HOOK) FLOW_ECO_HOOK=$(ECO_HOOK) $(PNR) flow/eco.tcl)
	@awk '/DRT-0199/ {count = $$NF + 0; seen = 1} END {if (seen) print "router_violations", count}' $(FLOW_RUN)/eco.log >> $(FLOW_RUN)/eco.summary
	@cat $(FLOW_RUN)/eco.summary
	$(call timed,eco_round2,$(STAGE_ENV) FLOW_ECO_ROUND=2 FLOW_HOOK=$(PNR_HOOK) FLOW_ECO_HOOK=$(ECO_HOOK) $(PNR) flow/eco.tcl)
	@awk '/DRT-0199/ {count = $$NF + 0; seen = 1} END {if (seen) print "router_violations", count}' $(FLOW_RUN)/eco_round2.log >> $(FLOW_RUN)/eco_round2.summary
	@cat $(FLOW_RUN)/eco_round2.summary

# Fillers, GDS and the final reports
final: $(FLOW_RUN)/final.gds $(FLOW_RUN)/final.summary

$(FLOW_RUN)/finish.stamp: $(FLOW_RUN)/eco.def FORCE
	$(call stamp,$(FLOW_RUN)/eco.odb flow/finish.tcl flow/libraries.tcl $(PNR_FILES),$(PNR_VERSION))

$(FLOW_RUN)/final.def: $(FLOW_RUN)/finish.stamp
	$(call timed,finish,$(STAGE_ENV) $(PNR) flow/finish.tcl)

$(FLOW_RUN)/gds.stamp: $(FLOW_RUN)/final.def FORCE
	$(call stamp,$(FLOW_RUN)/final.def flow/gds_merge.py,$(KLAYOUT_VERSION))

$(FLOW_RUN)/final.gds: $(FLOW_RUN)/gds.stamp
	$(call timed,gds_merge,$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(FLOW_RUN)/final.def -rd gds_file=$@)
	@grep -h "^gds_merge:" $(FLOW_RUN)/gds_merge.log

$(FLOW_RUN)/report_final.stamp: $(FLOW_RUN)/final.def FORCE
	$(call stamp,$(FLOW_RUN)/final.odb flow/report_final.tcl flow/slvt_share.tcl flow/leakage.tcl flow/shift_mode.tcl flow/port_budgets.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_FILES),$(PNR_VERSION))

$(FLOW_RUN)/final.summary: $(FLOW_RUN)/report_final.stamp
	$(call timed,report_final,$(STAGE_ENV) $(PNR) flow/report_final.tcl)
	@cat $@

# Hold misses behind the clock tree, before repair, by register group
hold-groups: $(FLOW_RUN)/scan_reorder.odb
	$(STAGE_ENV) FLOW_HOOK=$(PNR_HOOK) $(PNR) flow/report_hold_groups.tcl > $(FLOW_RUN)/hold_groups.log 2>&1 || { tail -20 $(FLOW_RUN)/hold_groups.log; exit 1; }
	@head -25 $(FLOW_RUN)/reports/hold_groups_scan_reorder.rpt

flow-times:
	@cat $(FLOW_RUN)/times.txt

# Picture of the placed layout
picture: $(PICTURE)

$(FLOW_RUN)/picture.stamp: $(FLOW_RUN)/detail_place.def FORCE
	$(call stamp,$(FLOW_RUN)/detail_place.def flow/picture.tcl flow/libraries.tcl,)

$(PICTURE): $(FLOW_RUN)/picture.stamp
	@mkdir -p $(@D)
	$(call timed,picture,QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RUN)/detail_place.def FLOW_PICTURE=$(abspath $(FLOW_RUN))/placed_full.png $(OPENROAD) -exit -no_init flow/picture.tcl)
	$(CONVERT) $(FLOW_RUN)/placed_full.png -resize 60% -colors 8 $@

# Picture of the routed layout
routed_picture: $(ROUTED_PICTURE)

$(FLOW_RUN)/routed_picture.stamp: $(FLOW_RUN)/final.def FORCE
	$(call stamp,$(FLOW_RUN)/final.def flow/picture.tcl flow/libraries.tcl,)

$(ROUTED_PICTURE): $(FLOW_RUN)/routed_picture.stamp
	@mkdir -p $(@D)
	$(call timed,routed_picture,QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FLOW_RUN)/final.def FLOW_PICTURE=$(abspath $(FLOW_RUN))/routed_full.png $(OPENROAD) -exit -no_init flow/picture.tcl)
	$(CONVERT) $(FLOW_RUN)/routed_full.png -resize 50% -colors 16 $@

# Equivalence of the placed netlist with the RTL
equivalence: $(FLOW_BUILD)/equivalence/pass

$(FLOW_BUILD)/equivalence.stamp: $(FLOW_RUN)/detail_place.def FORCE
	$(call stamp,$(FLOW_RUN)/detail_place.v $(RTL_FILES) $(EQUIV_FILES),$(EQUIV_VERSION))

$(FLOW_BUILD)/equivalence/pass: $(FLOW_BUILD)/equivalence.stamp
	@rm -f $@
	$(call timed,equivalence,THREADS=$(THREADS) $(EQUIV) $(FLOW_BUILD)/equivalence $(FLOW_RUN)/detail_place.v $(FLOW_BUILD)/synth/stages $(RTL_FILES))
	@touch $@

# Constraints and taps on the placed design
early: $(FLOW_RUN)/detail_place.def
	signoff run signoff/sicd.toml --early $(FLOW_RUN)/detail_place.def --out $(FLOW_BUILD)/early -j $(THREADS)

# Floorplan and scan targets on the placed design
flowcheck: $(FLOW_RUN)/detail_place.def
	FLOW_DEF=$(FLOW_RUN)/detail_place.def FLOW_NETLIST=$(FLOW_BUILD)/synth/sicd.v FLOW_SPARES=$(FLOW_RUN)/spares.txt \
	  $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# Hand-off views: GDS, abstract LEF, netlist, SPEF, SDC and one Liberty
# timing model per corner, each corner written in a session of its own. The
# timing models come from a copy of the SDC without the input driving cell,
# which would otherwise be counted into every arc from an input.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# The timing models and reports of the hand-off are timed without the aim at
# sign-off that the routed database keeps. The hook is named here rather than
# in tools/tools.mk, since every change to that file reruns the layout stages.
TIMING_HOOK := $(ROOT)/tools/hooks/timing.tcl

# The standalone SDC is written in OpenROAD from the DEF, so that its
# reference register and arrivals are the ones that the sign-off command and
# the hand-off SDC check read.
HANDOFF_SDC_TOOL = $(OPENROAD) -exit -no_init
HANDOFF_TIMING_TOOL = FLOW_HOOK=$(TIMING_HOOK) $(PNR)

# $(call handoff_session,SCRIPT,SDC,COMMAND): one session of SCRIPT for the
# mode and corner in the shell variables mode and corner
define handoff_session
FLOW_RUN=$(FLOW_RUN) FLOW_SDC=$(2) HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
  $(3) flow/$(1).tcl > $(HANDOFF)/$(1)_$${mode}_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$(1)_$${mode}_$$corner.log; exit 1; }
endef

handoff: $(FLOW_RUN)/final.gds $(FLOW_RUN)/final.summary
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(HANDOFF)/sicd_view.sdc
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $$corner"; \
	  FLOW_RUN=$(FLOW_RUN) FLOW_SDC=$(HANDOFF)/sicd_view.sdc FLOW_HOOK=$(TIMING_HOOK) HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner \
	    $(PNR) flow/handoff.tcl > $(HANDOFF)/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	done
	sed -i '1s|^# generated-by: .*$$|# written by make handoff|' $(HANDOFF)/sicd.lef
	sed -i '1s|^/\* generated-by: .*$$|/* written by make handoff */|' $(HANDOFF)/sicd_*.lib
	rm $(HANDOFF)/sicd_view.sdc
	@# Standalone SDC of each mode at SS and FF, then its timing reports
	@for mode in $(HANDOFF_MODES); do for corner in SS FF; do \
	  echo "handoff: $$mode $$corner"; \
	  $(call handoff_session,handoff_sdc,constraints/sicd_$$mode.sdc,$(HANDOFF_SDC_TOOL)); \
	  $(call handoff_session,handoff_timing,$(HANDOFF)/sicd_$${mode}_$$corner.sdc,$(HANDOFF_TIMING_TOOL)); \
	  grep -h "^handoff_sdc:" $(HANDOFF)/handoff_sdc_$${mode}_$$corner.log; \
	done; done
	cp $(FLOW_RUN)/final.gds $(HANDOFF)/sicd.gds
	cp $(FLOW_RUN)/final.spef $(HANDOFF)/sicd.spef
	cp $(FUNC_SDC) $(SHIFT_SDC) $(HANDOFF)/
	@ls $(HANDOFF) $(HANDOFF)/timing

# Committed copies of the abstract, the timing models, the standalone SDC and
# the timing summaries, which the sign-off command compares with the ones just
# built. Renew them with this target after a layout change.
# Each layout keeps its views in a folder of its own.
VIEWS := views/route12

views: handoff
	@mkdir -p $(VIEWS)/timing
	cp $(HANDOFF)/sicd.lef $(HANDOFF)/sicd_SS.lib $(HANDOFF)/sicd_TT.lib $(HANDOFF)/sicd_FF.lib $(VIEWS)/
	cp $(HANDOFF)/sicd_func_SS.sdc $(HANDOFF)/sicd_func_FF.sdc $(HANDOFF)/sicd_shift_SS.sdc $(HANDOFF)/sicd_shift_FF.sdc $(VIEWS)/
	cp $(HANDOFF)/timing/*.rpt $(VIEWS)/timing/
