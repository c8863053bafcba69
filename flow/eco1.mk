# Functional ECO 1 on route 9's routed database

ECO1_BUILD   := $(BUILD)/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_RUN     := $(ECO1_BUILD)/run
ECO1_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO1_RTL      = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))

.PHONY: eco1-src eco1-synth

# The stage macros log into FLOW_RUN. These targets set it privately, so
# that the flow's stages among their prerequisites keep their own folder.
$(ECO1_BUILD)/synth/sicd.v: private FLOW_RUN := $(ECO1_RUN)

# Patched sources
# Each patch must apply exactly, with no fuzz, to copies of rtl/ and tb/.
eco1-src: $(ECO1_SRC)/patches.txt

$(ECO1_BUILD)/src.stamp: FORCE
	$(call stamp,$(shell find rtl tb -type f | sort) $(ECO1_PATCHES),patches: $(ECO1_PATCHES))

$(ECO1_SRC)/patches.txt: $(ECO1_BUILD)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1-src: $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO1_SRC) -i $$(realpath $$patch) || exit 1; \
	done
	@{ echo "# patches applied by make eco1-src"; for patch in $(ECO1_PATCHES); do sha256sum $$patch; done; } > $@

# Synthesis of the patched RTL, as make synth does it
eco1-synth: $(ECO1_BUILD)/synth/sicd.v

$(ECO1_BUILD)/synth.stamp: $(ECO1_SRC)/patches.txt FORCE
	$(call stamp,$(ECO1_RTL) $(FUNC_SDC) $(SYNTH_FILES),$(SYNTH_VERSION))

$(ECO1_BUILD)/synth/sicd.v: $(ECO1_BUILD)/synth.stamp
	rm -rf $(ECO1_BUILD)/synth
	$(call timed,synth,$(SYNTH) $(ECO1_BUILD)/synth $(FUNC_SDC) sicd $(ECO1_RTL))
	@grep -h "FLOW-040" $(ECO1_RUN)/synth.log
