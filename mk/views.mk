# ==========================================================================
# views.mk
# Hand-off views of the tile and their model check
# ==========================================================================

# The views read the signed-off layout by default. Another build is named
# by VIEWS_SOURCE, not SIGNED_BUILD, which would move the own final checks
# along with it.
VIEWS_SOURCE  ?= $(SIGNED_BUILD)
VIEWS_BUILD   ?= build/views
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift
MODEL_CORNERS := SS FF

# Each mode's flow SDC and clock period in ps. A speed grade passes its
# own, and the view scripts fail where a period differs from its SDC's.
VIEWS_SDC_func     ?= constraints/procyon_tile_func.sdc
VIEWS_SDC_shift    ?= constraints/procyon_tile_shift.sdc
VIEWS_PERIOD_func  ?= 941
VIEWS_PERIOD_shift ?= 4000

VIEWS_OPENROAD = timeout 20m openroad -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_STA      = timeout 20m sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_ENV      = VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_BUILD=$(VIEWS_BUILD)
VIEWS_WORK     = $(VIEWS_BUILD)/work

VIEWS_INPUTS   = $(VIEWS_WORK)/source.inputs
VIEWS_SLEWS    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/driver_slews_$(corner).sdc)
VIEWS_LIBS     = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/procyon_tile_$(corner).lib)
VIEWS_SDCS     = $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/procyon_tile_$(mode).sdc)
VIEWS_TCL      = flow/scripts/views/libraries.tcl

.PHONY: views views-update views-test model-check model-check-rejects lef-check-rejects sdc-check-rejects

# Two sessions at a time keep the views under ten minutes and 4 GB. The
# final build is made here, ahead of the inner make, so that a parallel
# make signoff does not stream the GDS twice.
views: $(addprefix $(VIEWS_SOURCE)/6_final.,odb spef gds)
	$(MAKE) --no-print-directory -j2 $(VIEWS_BUILD)/procyon_tile.gds $(VIEWS_BUILD)/procyon_tile.spef \
	    $(VIEWS_BUILD)/procyon_tile.lef $(VIEWS_LIBS) $(VIEWS_SDCS)

# ---------------------------------------------------------------- source

# Views follow the hash of the build they come from, so that a view made
# from another VIEWS_SOURCE is never taken as up to date.
$(VIEWS_INPUTS): $(addprefix $(VIEWS_SOURCE)/6_final.,odb spef gds) FORCE
	$(hash_inputs)

# ---------------------------------------------------------------- layout and parasitics

$(VIEWS_BUILD)/procyon_tile.gds: $(VIEWS_INPUTS)
	cp $(VIEWS_SOURCE)/6_final.gds $@

# The platform has one set of extraction rules, so one SPEF serves SS, TT
# and FF.
$(VIEWS_BUILD)/procyon_tile.spef: $(VIEWS_INPUTS)
	cp $(VIEWS_SOURCE)/6_final.spef $@

# ---------------------------------------------------------------- abstract and netlist

$(VIEWS_BUILD)/procyon_tile.lef $(VIEWS_BUILD)/procyon_tile.v &: $(VIEWS_INPUTS) flow/scripts/views/abstract.tcl
	$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/views/abstract.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log \
	    || { rm -f $(VIEWS_BUILD)/procyon_tile.lef $(VIEWS_BUILD)/procyon_tile.v; exit 1; }

# ---------------------------------------------------------------- timing models

$(VIEWS_SLEWS): $(VIEWS_WORK)/driver_slews_%.sdc: $(VIEWS_INPUTS) constraints/handoff/procyon_tile_model.sdc \
        flow/scripts/views/driver_slews.tcl $(VIEWS_TCL)
	CORNER=$* $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/views/driver_slews.tcl 2>&1 \
	    | tee $(VIEWS_WORK)/driver_slews_$*.log || { rm -f $@; exit 1; }

$(VIEWS_LIBS): $(VIEWS_BUILD)/procyon_tile_%.lib: $(VIEWS_WORK)/driver_slews_%.sdc $(VIEWS_INPUTS) \
        constraints/handoff/procyon_tile_model.sdc flow/scripts/views/liberty.tcl $(VIEWS_TCL)
	CORNER=$* $(VIEWS_ENV) $(VIEWS_OPENROAD) flow/scripts/views/liberty.tcl 2>&1 \
	    | tee $(VIEWS_WORK)/liberty_$*.log || { rm -f $@; exit 1; }

# ---------------------------------------------------------------- constraints

# Each mode's SDC is written from the flow's on the database, then read in
# sta on the hand-off netlist and parasitics. The hash holds the flow SDC's
# name and content and the period, so that a change of either variable
# rewrites the hand-off copy.
define views_sdc
$(VIEWS_WORK)/sdc_$(1).inputs: $(VIEWS_SDC_$(1)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$<; echo "period $(VIEWS_PERIOD_$(1))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(VIEWS_BUILD)/procyon_tile_$(1).sdc: $(VIEWS_SDC_$(1)) $(VIEWS_WORK)/sdc_$(1).inputs $(VIEWS_INPUTS) \
        $(VIEWS_BUILD)/procyon_tile.v $(VIEWS_BUILD)/procyon_tile.spef \
        flow/scripts/views/handoff_sdc.tcl flow/scripts/views/check_sdc.tcl $(VIEWS_TCL)
	MODE=$(1) SDC=$(VIEWS_SDC_$(1)) PERIOD=$(VIEWS_PERIOD_$(1)) $(VIEWS_ENV) \
	    $(VIEWS_OPENROAD) flow/scripts/views/handoff_sdc.tcl 2>&1 \
	    | tee $(VIEWS_WORK)/handoff_sdc_$(1).log || { rm -f $$@; exit 1; }
	MODE=$(1) PERIOD=$(VIEWS_PERIOD_$(1)) $(VIEWS_ENV) $(VIEWS_STA) flow/scripts/views/check_sdc.tcl 2>&1 \
	    | tee $(VIEWS_WORK)/check_sdc_$(1).log || { rm -f $$@; exit 1; }
endef

$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode))))

# ---------------------------------------------------------------- committed copies

# The LEF and Liberty are committed, and sign-off's rebuilt check compares
# them with a fresh build.
views-update: $(VIEWS_BUILD)/procyon_tile.lef $(VIEWS_LIBS)
	mkdir -p lef lib
	cp $(VIEWS_BUILD)/procyon_tile.lef lef/
	cp $(VIEWS_LIBS) lib/

signoff: views

# ---------------------------------------------------------------- own checks

# The ECO runs the same checks on its own views, with VIEWS_SOURCE and
# VIEWS_BUILD pointed at its build.
VIEWS_CHECKS := model-check model-check-rejects lef-check-rejects sdc-check-rejects

final-checks: $(VIEWS_CHECKS)

views-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/views

VIEWS_FLOW_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_$(mode)))
VIEWS_MODE_ARGS = $(foreach mode,$(VIEWS_MODES),--sdc $(mode)=$(VIEWS_SDC_$(mode)) \
                                                --period $(mode)=$(VIEWS_PERIOD_$(mode)))

model-check: $(VIEWS_BUILD)/procyon_tile.v $(foreach corner,$(MODEL_CORNERS),$(VIEWS_BUILD)/procyon_tile_$(corner).lib) \
             $(VIEWS_FLOW_SDCS)
	timeout 30m $(PYTHON) scripts/model_vs_flat.py --source $(VIEWS_SOURCE) --views $(VIEWS_BUILD) \
	    --modes $(VIEWS_MODES) $(VIEWS_MODE_ARGS) --corners $(MODEL_CORNERS) --threads $(VIEWS_THREADS) \
	    --out $(VIEWS_BUILD)/model_vs_flat.txt

# Passes only when the check rejects the SS model in the FF comparison of
# both modes, for the optimistic hold it gives at the outputs.
model-check-rejects: $(VIEWS_BUILD)/procyon_tile.v $(VIEWS_BUILD)/procyon_tile_SS.lib $(VIEWS_FLOW_SDCS)
	! timeout 30m $(PYTHON) scripts/model_vs_flat.py --source $(VIEWS_SOURCE) --views $(VIEWS_BUILD) \
	    --modes $(VIEWS_MODES) $(VIEWS_MODE_ARGS) --corners FF --model FF=$(VIEWS_BUILD)/procyon_tile_SS.lib \
	    --threads $(VIEWS_THREADS) --out $(VIEWS_BUILD)/model_vs_flat_rejects.txt \
	    > $(VIEWS_WORK)/model_check_rejects.log 2>&1
	grep -q "^FAIL: func FF hold .* optimistic by" $(VIEWS_BUILD)/model_vs_flat_rejects.txt
	grep -q "^FAIL: shift FF hold .* optimistic by" $(VIEWS_BUILD)/model_vs_flat_rejects.txt

# GNU patch opens no output file through a symbolic link, and build is one,
# so the damaged copies are written to standard output.
VIEWS_PATCH = patch -s --no-backup-if-mismatch --reject-file=- -o -

# Passes only when the abstract's check rejects the built LEF with one pin
# moved in from the edge and another dropped. The damage is a patch on the
# built file (50 kB) rather than a whole copy, so that it serves the ECO's
# abstract as well.
# A tile with pin positions of its own (the compact tile) names its own
# damaged copy in VIEWS_LEF_DAMAGE.
VIEWS_BAD_LEF = $(VIEWS_WORK)/lef_rejects
VIEWS_LEF_DAMAGE ?= tests/views/bad/procyon_tile_lef.patch

lef-check-rejects: $(VIEWS_BUILD)/procyon_tile.lef $(VIEWS_LEF_DAMAGE) tests/views/check_bad_lef.tcl
	rm -rf $(VIEWS_BAD_LEF) && mkdir -p $(VIEWS_BAD_LEF)
	$(VIEWS_PATCH) $< $(VIEWS_LEF_DAMAGE) > $(VIEWS_BAD_LEF)/damaged.lef
	! BAD_LEF=$(VIEWS_BAD_LEF)/damaged.lef VIEWS_SOURCE=$(VIEWS_SOURCE) VIEWS_BUILD=$(VIEWS_BAD_LEF) \
	    $(VIEWS_OPENROAD) tests/views/check_bad_lef.tcl > $(VIEWS_WORK)/lef_check_rejects.log 2>&1
	grep -qF "VIEWS FAIL: LEF pin s_axis_tvalid does not reach the die edge" $(VIEWS_WORK)/lef_check_rejects.log
	grep -qF "VIEWS FAIL: port scan_out[7] has no LEF pin" $(VIEWS_WORK)/lef_check_rejects.log

# Passes only when the SDC check rejects the built func SDC with the input
# stream budget loosened. The damage is a patch as well, because the built
# SDC names the reference register of its own database. check_sdc.tcl reads
# every file from VIEWS_BUILD, so a folder of links gives it the damaged
# copy beside the built netlist, parasitics and slacks.
VIEWS_BAD_SDC = $(VIEWS_WORK)/sdc_rejects

sdc-check-rejects: $(VIEWS_BUILD)/procyon_tile_func.sdc tests/views/bad/procyon_tile_func_sdc.patch
	rm -rf $(VIEWS_BAD_SDC) && mkdir -p $(VIEWS_BAD_SDC)/work
	ln -s $(abspath $(VIEWS_BUILD)/procyon_tile.v $(VIEWS_BUILD)/procyon_tile.spef) $(VIEWS_BAD_SDC)/
	ln -s $(abspath $(VIEWS_WORK)/procyon_tile_func.slacks) $(VIEWS_BAD_SDC)/work/
	$(VIEWS_PATCH) $< tests/views/bad/procyon_tile_func_sdc.patch > $(VIEWS_BAD_SDC)/procyon_tile_func.sdc
	! MODE=func PERIOD=$(VIEWS_PERIOD_func) VIEWS_BUILD=$(VIEWS_BAD_SDC) $(VIEWS_STA) flow/scripts/views/check_sdc.tcl \
	    > $(VIEWS_WORK)/sdc_check_rejects.log 2>&1
	grep -q "^VIEWS FAIL: [0-9]* slacks differ from the flow's SDC" $(VIEWS_WORK)/sdc_check_rejects.log
