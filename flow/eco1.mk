# Functional ECO 1 on route 9's routed database

ECO1_BUILD   := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_RUN     := $(ECO1_BUILD)/run
ECO1_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO1_RTL      = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-src eco1-synth eco1 eco1-handoff eco1-views eco1-frozen eco1-picture

# The stage macros log into FLOW_RUN. These targets set it privately, so
# that the flow's stages among their prerequisites keep their own folder.
$(ECO1_BUILD)/synth/sicd.v $(ECO1_RUN)/eco1.summary: private FLOW_RUN := $(ECO1_RUN)

# Patched sources
# Each patch must apply exactly, with no fuzz, to copies of rtl/ and tb/.
# The ECO's design description is design.json with its RTL and testbench
# files taken from the copies.
eco1-src: $(ECO1_SRC)/patches.txt

$(ECO1_BUILD)/src.stamp: FORCE
	$(call stamp,$(shell find rtl tb -type f | sort) $(ECO1_PATCHES) design.json,patches: $(ECO1_PATCHES))

$(ECO1_SRC)/patches.txt: $(ECO1_BUILD)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1-src: $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO1_SRC) -i $$(realpath $$patch) || exit 1; \
	done
	@{ echo "# patches applied by make eco1-src"; for patch in $(ECO1_PATCHES); do sha256sum $$patch; done; } > $@
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + "/" + f for f in design["files"]]; \
	  design["bench"]["files"] = [sys.argv[1] + "/" + f for f in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=1)' $(ECO1_SRC) $(ECO1_BUILD)/design.json

# Synthesis of the patched RTL, as make synth does it
eco1-synth: $(ECO1_BUILD)/synth/sicd.v

$(ECO1_BUILD)/synth.stamp: $(ECO1_SRC)/patches.txt FORCE
	$(call stamp,$(ECO1_RTL) $(FUNC_SDC) $(SYNTH_FILES),$(SYNTH_VERSION))

$(ECO1_BUILD)/synth/sicd.v: $(ECO1_BUILD)/synth.stamp
	rm -rf $(ECO1_BUILD)/synth
	$(call timed,synth,$(SYNTH) $(ECO1_BUILD)/synth $(FUNC_SDC) sicd $(ECO1_RTL))
	@grep -h "FLOW-040" $(ECO1_RUN)/synth.log

# ECO stage
# The edit starts from route 9's database after its post-route repair and
# before fill. Its result is written as detail_route.odb in its own run
# folder, from where the flow's own repair, fill, GDS and final reports go on
# under FLOW_RUN=$(ECO1_RUN). The -o keeps that make from going back to
# routing in the new folder.
ECO1_START := $(FLOW_BUILD)/run/eco
ECO1_ENV = FLOW_RUN=$(ECO1_RUN) FLOW_SDC=$(FUNC_SDC) FLOW_SHIFT_SDC=$(SHIFT_SDC) FLOW_START=$(ECO1_START).odb FLOW_EDIT=$(ECO1_RUN)/eco1_edit.tcl

eco1: $(ECO1_RUN)/eco1.summary
	$(MAKE) --no-print-directory FLOW_RUN=$(ECO1_RUN) -o $(ECO1_RUN)/detail_route.def final

$(ECO1_RUN)/eco1.stamp: $(ECO1_START).def $(ECO1_BUILD)/synth/sicd.v FORCE
	$(call stamp,$(ECO1_START).odb $(FLOW_BUILD)/synth/sicd.v $(ECO1_BUILD)/synth/sicd.v flow/eco1.tcl flow/eco_cones.py flow/shift_mode.tcl flow/port_budgets.tcl flow/rc.tcl flow/libraries.tcl $(FUNC_SDC) $(SHIFT_SDC) $(PNR_FILES),$(PNR_VERSION))

$(ECO1_RUN)/eco1.summary: $(ECO1_RUN)/eco1.stamp
	@mkdir -p $(ECO1_RUN)/reports
	$(call timed,eco1_cones,python3 flow/eco_cones.py --old $(FLOW_BUILD)/synth/sicd.v --new $(ECO1_BUILD)/synth/sicd.v \
	  --edit $(ECO1_RUN)/eco1_edit.tcl --report $(ECO1_RUN)/reports/eco1_cones.rpt)
	@grep -h "^eco_cones:" $(ECO1_RUN)/eco1_cones.log
	$(call timed,eco1,$(ECO1_ENV) FLOW_HOOK=$(PNR_HOOK) $(PNR) flow/eco1.tcl)
	@awk '/DRT-0199/ {count = $$NF + 0; seen = 1} END {if (seen) print "router_violations", count}' $(ECO1_RUN)/eco1.log >> $@
	@cat $@

# Hand-off views of the ECO layout, by the flow's own recipe on its run folder
eco1-handoff: eco1
	$(MAKE) --no-print-directory FLOW_RUN=$(ECO1_RUN) HANDOFF=$(ECO1_BUILD)/handoff -o $(ECO1_RUN)/detail_route.def handoff

eco1-views: eco1-handoff
	@mkdir -p views/eco1/timing
	cp $(ECO1_BUILD)/handoff/sicd.lef $(ECO1_BUILD)/handoff/sicd_SS.lib $(ECO1_BUILD)/handoff/sicd_TT.lib $(ECO1_BUILD)/handoff/sicd_FF.lib views/eco1/
	cp $(ECO1_BUILD)/handoff/sicd_func_SS.sdc $(ECO1_BUILD)/handoff/sicd_func_FF.sdc $(ECO1_BUILD)/handoff/sicd_shift_SS.sdc $(ECO1_BUILD)/handoff/sicd_shift_FF.sdc views/eco1/
	cp $(ECO1_BUILD)/handoff/timing/*.rpt views/eco1/timing/

# Exceptions of the ECO configuration's frozen table: the cells that the ECO
# removed, renamed or moved, from its change reports
eco1-frozen: eco1
	python3 flow/eco1_frozen.py --config signoff/sicd_eco1.toml --start $(ECO1_START).def \
	  $(ECO1_RUN)/reports/eco1_changes.rpt $(ECO1_RUN)/reports/eco_changes.rpt $(ECO1_RUN)/reports/eco_round2_changes.rpt

# Picture of the ECO layout
eco1-picture: eco1
	$(MAKE) --no-print-directory FLOW_RUN=$(ECO1_RUN) ROUTED_PICTURE=runs/sicd_eco1_routed.png -o $(ECO1_RUN)/detail_route.def routed_picture
