# Own checks of what the sign-off command does not measure

CHECKS_BUILD   := $(BUILD)/checks
CHECK_STAGE    ?= final
CHECK_NETLIST  ?= $(FLOW_RUN)/$(CHECK_STAGE).v
CHECK_DEF      ?= $(FLOW_RUN)/$(CHECK_STAGE).def
CHECK_SYNTH    ?= $(FLOW_BUILD)/synth/sicd.v
CHECK_TIMEOUT  ?= 1800

.PHONY: checks check-scan check-reset check-targets check-floorplan check-floorplan-eco checks-faults flowcheck-fault handoff-sdc-check handoff-sdc-fault

checks: check-scan check-reset check-targets check-floorplan handoff-sdc-check

# $(call scan_shift,NETLIST,WORK[,USED_SPARES])
scan_shift = python3 checks/netlist_sim.py $(1) checks/scan_shift_tb.sv $(2) && \
  python3 checks/scan_shift.py --netlist $(1) --work $(2) --timeout $(CHECK_TIMEOUT) $(if $(3),--spares-used $(3)) \
    -- $(call SIM_GATES,scan_shift_tb,$(2)/files.f)

# $(call reset_x,NETLIST,WORK)
reset_x = python3 checks/netlist_sim.py $(1) checks/reset_tb.sv $(2) && \
  { timeout $(CHECK_TIMEOUT) $(call SIM_GATES,reset_tb,$(2)/files.f) > $(2)/simulation.log 2>&1; status=$$?; \
    grep -m 11 "reset_x" $(2)/simulation.log; test $$status -eq 0 || echo "reset_x: FAIL, the simulator ended with status $$status"; \
    test $$status -eq 0 && grep -q "^reset_x: pass" $(2)/simulation.log; }

# $(call layout_targets,DEF,SDC,WORK[,USED_SPARES])
layout_targets = mkdir -p $(3) && \
  { CHECK_DEF=$(1) CHECK_SDC=$(2) CHECK_REPORTS=$(3) CHECK_SPARES_USED=$(4) timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init checks/layout_targets.tcl > $(3)/layout_targets.log 2>&1; status=$$?; \
    grep "^layout_targets:" $(3)/layout_targets.log || tail -5 $(3)/layout_targets.log; test $$status -eq 0; }

check-scan:
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS_BUILD)/scan_shift,$(CHECK_SPARES_USED))

check-reset:
	$(call reset_x,$(CHECK_SYNTH),$(CHECKS_BUILD)/reset_synth)
	$(call reset_x,$(CHECK_NETLIST),$(CHECKS_BUILD)/reset_$(CHECK_STAGE))

check-targets:
	$(call layout_targets,$(CHECK_DEF),$(FUNC_SDC),$(CHECKS_BUILD)/targets,$(CHECK_SPARES_USED))

# The floorplan and scan targets, held on the routed DEF as well
check-floorplan:
	FLOW_DEF=$(CHECK_DEF) FLOW_NETLIST=$(FLOW_BUILD)/synth/sicd.v FLOW_SPARES=$(FLOW_RUN)/spares.txt \
	  $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# The same targets on an ECO layout, whose lists of used spares, freed
# cells and pins held at zero the spare check reads, against the ECO's own synthesized netlist. The
# scan shift and layout targets read the list of used spares too, where one
# is given.
CHECK_FLOORPLAN_NETLIST ?= $(FLOW_BUILD)/synth/sicd.v
CHECK_SPARES_USED ?=
CHECK_SPARES_FREED ?=
CHECK_SPARES_CONSTANTS ?=

check-floorplan-eco:
	@test -n "$(CHECK_SPARES_USED)" || { echo "check-floorplan-eco: no list of used spares (CHECK_SPARES_USED)"; exit 1; }
	FLOW_DEF=$(CHECK_DEF) FLOW_NETLIST=$(CHECK_FLOORPLAN_NETLIST) FLOW_SPARES=$(FLOW_RUN)/spares.txt \
	  FLOW_SPARES_USED=$(CHECK_SPARES_USED) FLOW_SPARES_FREED=$(CHECK_SPARES_FREED) FLOW_SPARES_CONSTANTS=$(CHECK_SPARES_CONSTANTS) \
	  $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

# The standalone hand-off SDC against the flow's SDC, endpoint by endpoint on
# every port path, at SS and FF in both modes. OpenROAD times both from the
# routed DEF, because it reads an output delay with a reference pin as the
# sign-off command does. The layout tool reads it the other way round, with
# the reference's early arrival for setup and its late one for hold.
SDC_CHECK := $(CHECKS_BUILD)/handoff_sdc
SDC_TOLERANCE := 0.5
SDC_CASES := func_SS func_FF shift_SS shift_FF

# $(call port_slack,SDC,CORNER,TABLE)
port_slack = rm -f $(3) && mkdir -p $(dir $(3)) && \
  { CHECK_DEF=$(FLOW_RUN)/final.def CHECK_SPEF=$(FLOW_RUN)/final.spef CHECK_SDC=$(1) CHECK_CORNER=$(2) CHECK_TABLE=$(3) \
    timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init checks/port_slack.tcl > $(basename $(3)).log 2>&1 || \
    { tail -5 $(basename $(3)).log; exit 1; }; }

$(SDC_CHECK)/%_flow.txt: FORCE
	$(call port_slack,constraints/sicd_$(word 1,$(subst _, ,$*)).sdc,$(word 2,$(subst _, ,$*)),$@)

$(SDC_CHECK)/%_standalone.txt: FORCE
	$(call port_slack,$(HANDOFF)/sicd_$*.sdc,$(word 2,$(subst _, ,$*)),$@)

handoff-sdc-check: $(foreach case,$(SDC_CASES),$(SDC_CHECK)/$(case)_flow.txt $(SDC_CHECK)/$(case)_standalone.txt)
	python3 checks/compare_slack.py --tolerance $(SDC_TOLERANCE) \
	  $(foreach case,$(SDC_CASES),--pair $(case) $(SDC_CHECK)/$(case)_flow.txt $(SDC_CHECK)/$(case)_standalone.txt)

# Bad inputs, each of which must fail its check: a scan chain cut at one
# flop's SI, the region reset of the output stream cut, every LVT and RVT
# cell made SLVT, a func SDC with a third of the period and a multicycle
# stall, and a hand-off SDC with one budget 5 ps longer.
FAULTS_BUILD := $(CHECKS_BUILD)/faults

# The floorplan check on a placed DEF whose bank 0 is mirrored, and on
# routed DEFs with one signal wire segment moved to M8, one spare input cut
# from its tie cell, and one spare cell moved by two sites
FLOWCHECK = FLOW_NETLIST=$(FLOW_BUILD)/synth/sicd.v FLOW_SPARES=$(FLOW_RUN)/spares.txt $(OPENROAD) -exit -no_init flow/check_floorplan.tcl

flowcheck-fault:
	@mkdir -p $(FAULTS_BUILD)
	sed -E 's/(u_bank0.u_mem fakeram_256x128 \+ FIXED \( [0-9]+ [0-9]+ \)) N /\1 FN /' $(FLOW_RUN)/detail_place.def > $(FAULTS_BUILD)/mirrored_bank.def
	! ( FLOW_DEF=$(FAULTS_BUILD)/mirrored_bank.def $(FLOWCHECK) ) > $(FAULTS_BUILD)/flowcheck.log 2>&1
	grep "u_bank0.u_mem is MY, not R0" $(FAULTS_BUILD)/flowcheck.log
	awk '/^NETS /{nets = 1} nets && !moved && / NEW M4 /{sub(/ NEW M4 /, " NEW M8 "); moved = 1} {print}' \
	  $(CHECK_DEF) > $(FAULTS_BUILD)/wire_on_m8.def
	! ( FLOW_DEF=$(FAULTS_BUILD)/wire_on_m8.def $(FLOWCHECK) ) > $(FAULTS_BUILD)/flowcheck_m8.log 2>&1
	grep "signal wire segments above M7: 1$$" $(FAULTS_BUILD)/flowcheck_m8.log
	sed 's/ ( spare_c00_nand2 A )//' $(CHECK_DEF) > $(FAULTS_BUILD)/untied_spare.def
	! ( FLOW_DEF=$(FAULTS_BUILD)/untied_spare.def $(FLOWCHECK) ) > $(FAULTS_BUILD)/flowcheck_untied.log 2>&1
	grep "spare_c00_nand2/A is not tied to spare_c00_tie_lo" $(FAULTS_BUILD)/flowcheck_untied.log
	awk '!moved && /^ *- spare_c00_inv1 / {match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); sub(/\( [0-9]+ /, "( " x + 108 " "); moved = 1} {print}' \
	  $(CHECK_DEF) > $(FAULTS_BUILD)/moved_spare.def
	! ( FLOW_DEF=$(FAULTS_BUILD)/moved_spare.def $(FLOWCHECK) ) > $(FAULTS_BUILD)/flowcheck_moved.log 2>&1
	grep "spare spare_c00_inv1 is now" $(FAULTS_BUILD)/flowcheck_moved.log

# The standalone func SDC at SS with the sample inputs' -max delay 5 ps longer
handoff-sdc-fault: $(SDC_CHECK)/func_SS_flow.txt
	@mkdir -p $(FAULTS_BUILD)/handoff_sdc
	awk '!done && /^set_input_delay .* -max .*smp_tdata/ {$$5 += 5; done = 1} {print}' \
	  $(HANDOFF)/sicd_func_SS.sdc > $(FAULTS_BUILD)/handoff_sdc/sicd_func_SS.sdc
	$(call port_slack,$(FAULTS_BUILD)/handoff_sdc/sicd_func_SS.sdc,SS,$(FAULTS_BUILD)/handoff_sdc/func_SS_standalone.txt)
	! python3 checks/compare_slack.py --tolerance $(SDC_TOLERANCE) --pair func_SS \
	  $(SDC_CHECK)/func_SS_flow.txt $(FAULTS_BUILD)/handoff_sdc/func_SS_standalone.txt > $(FAULTS_BUILD)/handoff_sdc/compare.log
	grep -m 1 "FAIL func_SS: setup at u_rx.beat_data" $(FAULTS_BUILD)/handoff_sdc/compare.log
	tail -1 $(FAULTS_BUILD)/handoff_sdc/compare.log

checks-faults: flowcheck-fault handoff-sdc-fault
	@mkdir -p $(FAULTS_BUILD)
	python3 checks/cut_pin.py $(CHECK_NETLIST) 'u_arb.corr_stall$$_DFF_P_' SI $(FAULTS_BUILD)/chain_cut.v
	! ( $(call scan_shift,$(FAULTS_BUILD)/chain_cut.v,$(FAULTS_BUILD)/scan_shift) ) > $(FAULTS_BUILD)/scan_shift.log 2>&1
	grep "FAIL chain .* breaks" $(FAULTS_BUILD)/scan_shift.log
	python3 checks/cut_pin.py $(CHECK_SYNTH) 'rst_ctrl$$_DFF_P_' D $(FAULTS_BUILD)/reset_cut.v
	! ( $(call reset_x,$(FAULTS_BUILD)/reset_cut.v,$(FAULTS_BUILD)/reset_x) ) > $(FAULTS_BUILD)/reset_x.log 2>&1
	grep -m 1 "unknown control output" $(FAULTS_BUILD)/reset_x.log
	sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /g' $(CHECK_DEF) > $(FAULTS_BUILD)/all_slvt.def
	sed 's/^set period 1000$$/set period 330/' $(FUNC_SDC) > $(FAULTS_BUILD)/func.sdc
	echo 'set_multicycle_path 2 -setup -from [get_cells u_arb.sub_stall*]' >> $(FAULTS_BUILD)/func.sdc
	! ( $(call layout_targets,$(FAULTS_BUILD)/all_slvt.def,$(FAULTS_BUILD)/func.sdc,$(FAULTS_BUILD)/targets) ) > $(FAULTS_BUILD)/targets.log 2>&1
	grep "FAIL SLVT share" $(FAULTS_BUILD)/targets.log
	grep "FAIL multicycle exception" $(FAULTS_BUILD)/targets.log
	grep "FAIL stall bit sub_stall is captured" $(FAULTS_BUILD)/targets.log
	grep "FAIL stall path worst setup slack -" $(FAULTS_BUILD)/targets.log
	@echo "checks-faults: every bad input failed its check"
