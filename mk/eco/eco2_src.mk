# ==========================================================================
# eco2_src.mk
# ECO 2 sources: fill order in the request crossbar
# ==========================================================================

ECO2_BUILD        := build/eco2
ECO2_SRC          := $(ECO2_BUILD)/src
ECO2_SRC_base     := $(ECO2_SRC)/base
ECO2_SRC_eco1     := $(ECO2_SRC)/eco1
ECO2_SRC_g1125    := $(ECO2_SRC)/g1125
ECO2_SRC_compact  := $(ECO2_SRC)/compact
ECO2_PATCHES_base := $(sort $(wildcard eco/eco2/base/*.patch))
ECO2_PATCHES_eco1 := $(sort $(wildcard eco/eco2/*.patch))
ECO2_COPIED       := design.json rtl tb model tests
ECO2_LINES        := base eco1

.PHONY: eco2-src eco2-model-test eco2-cases eco2-g1125-design-check eco2-compact-design-check \
        eco2-base-lock-bench eco2-lock-bench

# ---------------------------------------------------------------- patched sources

# Copies the sources of folder $(1) next to the target and applies the
# patches $(2) there. Every hunk must apply without fuzz, so that a patch
# that has drifted from its sources stops the build.
define eco2_patched_copy
	rm -rf $(@D)/patched && mkdir -p $(@D)/patched
	cp -r $(addprefix $(1)/,$(ECO2_COPIED)) $(@D)/patched/
	for patch in $(2); do \
	    patch -p1 -s -F 0 --no-backup-if-mismatch -d $(@D)/patched < $$patch || exit 1; \
	done
	cd $(@D) && rm -rf $(ECO2_COPIED) && mv patched/* . && rmdir patched
endef

# Release 1.0's own sources
$(ECO2_SRC_base)/src.inputs: $(ECO2_PATCHES_base) design.json \
                             $(sort $(shell find rtl tb model tests -type f -not -path "*/__pycache__/*" -not -path tb/pending)) FORCE
	$(hash_inputs)

$(ECO2_SRC_base)/design.json: $(ECO2_SRC_base)/src.inputs
	$(call eco2_patched_copy,.,$(ECO2_PATCHES_base))

# Release 1.1's patched copy
$(ECO2_SRC_eco1)/src.inputs: $(ECO2_PATCHES_eco1) $(ECO1_SRC)/design.json $(ECO1_SRC)/src.inputs FORCE
	$(hash_inputs)

$(ECO2_SRC_eco1)/design.json: $(ECO2_SRC_eco1)/src.inputs
	$(call eco2_patched_copy,$(ECO1_SRC),$(ECO2_PATCHES_eco1))

# The grade and the compact tile copy release 1.1's line, as they do for
# ECO 1, and take their design.json from the grade's generator at their own
# period (888 and 941 ps).
define eco2_graded_copy
	rm -rf $(addprefix $(@D)/,rtl tb model tests)
	cp -r $(addprefix $(ECO2_SRC_eco1)/,rtl tb model tests) $(@D)/
	$(G1125_DESIGN) g1125/scripts/design_json.py --to $(@D)/ --period-ns $(1) --out $@
endef

$(ECO2_SRC_g1125)/src.inputs $(ECO2_SRC_compact)/src.inputs: $(ECO2_SRC_eco1)/design.json $(ECO2_SRC_eco1)/src.inputs \
                                                             design.json eco/eco1/design.patch \
                                                             g1125/scripts/design_json.py FORCE
	$(hash_inputs)

$(ECO2_SRC_g1125)/design.json: $(ECO2_SRC_g1125)/src.inputs
	$(call eco2_graded_copy,0.$(G1125_PERIOD_PS))

$(ECO2_SRC_compact)/design.json: $(ECO2_SRC_compact)/src.inputs
	$(call eco2_graded_copy,$(COMPACT_PERIOD_NS))

eco2-src: $(addsuffix /design.json,$(ECO2_SRC_base) $(ECO2_SRC_eco1) $(ECO2_SRC_g1125) $(ECO2_SRC_compact))

# ---------------------------------------------------------------- design.json checks

eco2-g1125-design-check: $(ECO2_SRC_g1125)/design.json
	$(G1125_DESIGN) g1125/scripts/check_design_json.py --to $(ECO2_SRC_g1125)/ --period-ns 0.$(G1125_PERIOD_PS) $<

eco2-compact-design-check: $(ECO2_SRC_compact)/design.json
	$(G1125_DESIGN) g1125/scripts/check_design_json.py --to $(ECO2_SRC_compact)/ --period-ns $(COMPACT_PERIOD_NS) $<

# ---------------------------------------------------------------- model and vectors

eco2-model-test: $(ECO2_SRC_base)/design.json $(ECO2_SRC_eco1)/design.json
	for line in $(ECO2_LINES); do \
	    (cd $(ECO2_SRC)/$$line && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py) || exit 1; \
	done

# The patched vectors of each line must equal a fresh run of its patched
# generator.
eco2-cases: $(ECO2_SRC_base)/design.json $(ECO2_SRC_eco1)/design.json
	for line in $(ECO2_LINES); do \
	    rm -rf $(ECO2_BUILD)/cases_check/$$line; \
	    (cd $(ECO2_SRC)/$$line && $(PYTHON) model/gen_cases.py --out ../../cases_check/$$line) || exit 1; \
	    diff -r -q $(ECO2_SRC)/$$line/tests/cases $(ECO2_BUILD)/cases_check/$$line || exit 1; \
	done

# ---------------------------------------------------------------- bench

# Release 1.0's and release 1.1's configurations name the ECO 2 copies.
ECO2_BASE_TOML ?= signoff/procyon_tile.toml
ECO2_TOML      ?= signoff/procyon_tile_eco1.toml

eco2-base-lock-bench: $(ECO2_SRC_base)/design.json
	$(SIGNOFF) run $(ECO2_BASE_TOML) --only lock,design,bench -j $(THREADS) --out build/signoff_eco2_base_bench

eco2-lock-bench: $(ECO2_SRC_eco1)/design.json
	$(SIGNOFF) run $(ECO2_TOML) --only lock,design,bench -j $(THREADS) --out build/signoff_eco2_bench

# Every other run of these configurations needs the copies too.
lock-bench mutants coverage: $(ECO2_SRC_base)/design.json
eco1-lock-bench: $(ECO2_SRC_eco1)/design.json
compact-lock-bench: $(ECO2_SRC_compact)/design.json
g1125-lock-bench: $(ECO2_SRC_g1125)/design.json
