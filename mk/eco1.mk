# ==========================================================================
# eco1.mk
# ECO 1: saturation flag on the release 1.0 layout
# ==========================================================================

ECO1_BUILD   := build/eco1
ECO1_SRC     := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := design.json rtl tb model tests

.PHONY: eco1-src

# ---------------------------------------------------------------- patched sources

# Release 1.0's sources are copied and patched in the build folder, so that
# nothing that builds release 1.0 changes.
$(ECO1_SRC)/src.inputs: $(ECO1_PATCHES) design.json $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*') FORCE
	$(hash_inputs)

$(ECO1_SRC)/design.json: $(ECO1_SRC)/src.inputs
	rm -rf $(ECO1_SRC)/patched && mkdir -p $(ECO1_SRC)/patched
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/patched/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC)/patched < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && rm -rf $(ECO1_COPIED) && mv patched/* . && rmdir patched

eco1-src: $(ECO1_SRC)/design.json

# ---------------------------------------------------------------- synthesis

ECO1_CONFIG  := $(abspath eco/eco1/config.mk)
ECO1_RESULTS := $(ECO1_BUILD)/orfs/results/asap7/procyon_tile/base
ECO1_ORFS    := timeout 3h $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(ECO1_CONFIG) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco1-synth

$(ECO1_BUILD)/1_synth.inputs: $(ECO1_SRC)/design.json eco/eco1/config.mk $(SYNTH_INPUTS) FORCE
	$(hash_inputs)

$(ECO1_BUILD)/1_synth.v: $(ECO1_BUILD)/1_synth.inputs
	@mkdir -p $(ECO1_BUILD)/logs
	$(ECO1_ORFS) clean_synth
	$(ECO1_ORFS) synth 2>&1 | tee $(ECO1_BUILD)/logs/1_synth.log
	cp $(ECO1_RESULTS)/1_2_yosys.v $@

eco1-synth: $(ECO1_BUILD)/1_synth.v
