# Random campaign of the testbench on the RTL (Huesca-SICD testbench, Random campaign)

CAMPAIGN ?= $(BUILD)/campaign
CAMPAIGN_RTL ?= rtl
CAMPAIGN_BENCH = $(CAMPAIGN)/obj/sicd_tb
CAMPAIGN_JOBS ?= 8
SEEDS ?= 1-200
VERILATOR ?= verilator
STDCELL_SEQ = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

CAMPAIGN_SOURCES = tb/sicd_tb.sv tb/sicd_probe.sv tb/icg_lvt.v $(wildcard $(CAMPAIGN_RTL)/*.v) $(wildcard tb/models/*.v)

.PHONY: campaign campaign-bench campaign-coverage campaign-four-state bench-engines

# The campaign's bench carries the coverage probe, which reaches inside the
# block, so it is built apart from the sign-off bench.
$(CAMPAIGN_BENCH): $(CAMPAIGN_SOURCES)
	mkdir -p $(CAMPAIGN)/obj
	$(VERILATOR) --binary --timing -Wno-fatal --top-module sicd_tb -DSICD_PROBE --Mdir $(CAMPAIGN)/obj -o sicd_tb \
		-j 4 $(CAMPAIGN_SOURCES) -v $(STDCELL_SEQ)

campaign-bench: $(CAMPAIGN_BENCH)

campaign: $(CAMPAIGN_BENCH)
	rm -rf $(CAMPAIGN)/logs $(CAMPAIGN)/cases
	$(PYTHON) tb/campaign.py --seeds $(SEEDS) --bench $(CAMPAIGN_BENCH) --out $(CAMPAIGN) --jobs $(CAMPAIGN_JOBS) \
		--keep-failures
	$(PYTHON) tb/coverage.py $(CAMPAIGN)/logs --table $(CAMPAIGN)/coverage.txt

campaign-coverage:
	$(PYTHON) tb/coverage.py $(CAMPAIGN)/logs --table $(CAMPAIGN)/coverage.txt

# Seeds of the last campaign again in the four-state simulator, one thread each
FOUR_STATE = $(CAMPAIGN)/four_state

campaign-four-state:
	mkdir -p $(FOUR_STATE)
	printf '%s\n' $(CAMPAIGN_SOURCES) -v $(STDCELL_SEQ) > $(FOUR_STATE)/files.f
	rm -rf $(FOUR_STATE)/logs
	$(PYTHON) tb/campaign.py --seeds $(SEEDS) --out $(FOUR_STATE) --cases $(CAMPAIGN)/cases --jobs $(CAMPAIGN_JOBS) \
		--timeout 3600 --bench "$(call SIM_FOUR_STATE,$(FOUR_STATE)/cache,$(FOUR_STATE)/files.f,sicd_tb,SICD_PROBE)"

# The surviving mutants of the sign-off's mutant check, each in a copy of the
# RTL, against the cases that the last campaign drew
MUTANTS ?= 16 26 94 101

campaign-mutants:
	for number in $(MUTANTS); do \
		$(PYTHON) tb/mutate.py $$number $(CAMPAIGN_RTL) $(CAMPAIGN)/mutant_$$number/rtl || exit 1; \
		$(MAKE) campaign-bench CAMPAIGN=$(CAMPAIGN)/mutant_$$number CAMPAIGN_RTL=$(CAMPAIGN)/mutant_$$number/rtl || exit 1; \
		rm -rf $(CAMPAIGN)/mutant_$$number/logs; \
		$(PYTHON) tb/campaign.py --seeds $(SEEDS) --bench $(CAMPAIGN)/mutant_$$number/obj/sicd_tb \
			--out $(CAMPAIGN)/mutant_$$number --cases $(CAMPAIGN)/cases --jobs $(CAMPAIGN_JOBS) \
			| tail -1 | tee $(CAMPAIGN)/mutant_$$number/summary.txt; \
	done

# The wrap and owed runs on a bench whose block has 64 engines, which the
# sign-off bench cannot build because it overrides no parameter. The wrap run
# needs 40 engines or more to bring the epoch round within the decoder's bound.
ENGINES ?= 64
ENGINES_RTL ?= rtl
ENGINES_DIR ?= $(BUILD)/engines_$(ENGINES)
ENGINES_BENCH = $(ENGINES_DIR)/obj/sicd_tb
ENGINES_SOURCES = tb/sicd_tb.sv tb/icg_lvt.v $(wildcard $(ENGINES_RTL)/*.v) $(wildcard tb/models/*.v)
ENGINES_RUNS = wrap owed

$(ENGINES_BENCH): $(ENGINES_SOURCES)
	mkdir -p $(ENGINES_DIR)/obj
	$(VERILATOR) --binary --timing -Wno-fatal --top-module sicd_tb -DSICD_ENGINES=$(ENGINES) --Mdir $(ENGINES_DIR)/obj \
		-o sicd_tb -j 4 $(ENGINES_SOURCES) -v $(STDCELL_SEQ) > $(ENGINES_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(ENGINES_DIR)/build.log; exit 1; }

bench-engines: $(ENGINES_BENCH)
	@status=0; \
	for run in $(ENGINES_RUNS); do \
		$(ENGINES_BENCH) +test=$$run > $(ENGINES_DIR)/$$run.log 2>&1 || status=1; \
		grep -q "BENCH PASS" $(ENGINES_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(ENGINES_DIR)/$$run.log || status=1; \
		echo "+test=$$run at $(ENGINES) engines:"; \
		grep -E "BENCH (PASS|FAIL)" $(ENGINES_DIR)/$$run.log | head -n 11; \
	done; \
	exit $$status
