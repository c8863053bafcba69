# Layout flow of sicd

FLOW_BUILD := $(BUILD)/flow
FLOW_RUN   := $(FLOW_BUILD)/run
FUNC_SDC   := constraints/sicd_func.sdc
RTL_FILES  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
OPENROAD   ?= openroad
CONVERT    ?= convert
PICTURE    ?= runs/sicd_placed.png

STAGE_ENV = FLOW_RUN=$(FLOW_RUN) FLOW_SDC=$(FUNC_SDC) FLOW_NETLIST=$(FLOW_BUILD)/synth/sicd.v

.PHONY: synth floorplan place picture equivalence early flowcheck flow-times FORCE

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
	$(call stamp,$(FLOW_BUILD)/synth/sicd.v flow/floorplan.tcl flow/libraries.tcl $(FUNC_SDC) $(PNR_FILES),$(PNR_VERSION))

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

$(FLOW_RUN)/global_place.stamp: $(FLOW_RUN)/scan_stitch.odb FORCE
	$(call stamp,$(FLOW_RUN)/scan_stitch.odb flow/global_place.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC),)

$(FLOW_RUN)/global_place.odb: $(FLOW_RUN)/global_place.stamp
	$(call timed,global_place,$(STAGE_ENV) FLOW_FROM=scan_stitch FLOW_TO=global_place FLOW_INCREMENTAL=1 $(PNR) flow/global_place.tcl)

$(FLOW_RUN)/detail_place.stamp: $(FLOW_RUN)/global_place.odb FORCE
	$(call stamp,$(FLOW_RUN)/global_place.odb flow/detail_place.tcl flow/report_place.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(PNR_FILES),$(PNR_VERSION))

$(FLOW_RUN)/detail_place.def: $(FLOW_RUN)/detail_place.stamp
	$(call timed,detail_place,$(STAGE_ENV) FLOW_HOOK=$(PNR_HOOK) $(PNR) flow/detail_place.tcl)
	$(call timed,report_place,$(STAGE_ENV) $(PNR) flow/report_place.tcl)
	@awk '/^Total / {print "overflow", $$NF}' $(FLOW_RUN)/report_place.log >> $(FLOW_RUN)/detail_place.summary
	@cat $(FLOW_RUN)/detail_place.summary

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
	FLOW_DEF=$(FLOW_RUN)/detail_place.def FLOW_NETLIST=$(FLOW_BUILD)/synth/sicd.v \
	  $(OPENROAD) -exit -no_init flow/check_floorplan.tcl
