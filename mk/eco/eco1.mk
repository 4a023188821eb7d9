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
# nothing that builds release 1.0 changes. The list of open items in
# tb/pending feeds no stage, so an edit of it rebuilds nothing.
$(ECO1_SRC)/src.inputs: $(ECO1_PATCHES) design.json $(sort $(shell find rtl tb model tests -type f -not -path "*/__pycache__/*" -not -path tb/pending)) FORCE
	$(hash_inputs)

$(ECO1_SRC)/design.json: $(ECO1_SRC)/src.inputs
	rm -rf $(ECO1_SRC)/patched && mkdir -p $(ECO1_SRC)/patched
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/patched/
	for patch in $(ECO1_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC)/patched < $$patch || exit 1; \
	done
	cd $(ECO1_SRC) && rm -rf $(ECO1_COPIED) && mv patched/* . && rmdir patched

eco1-src: $(ECO1_SRC)/design.json

# ---------------------------------------------------------------- model and vectors

.PHONY: eco1-model-test eco1-cases

eco1-model-test: $(ECO1_SRC)/design.json
	cd $(ECO1_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# The patched vectors must equal a fresh run of the patched generator.
eco1-cases: $(ECO1_SRC)/design.json
	rm -rf $(ECO1_BUILD)/cases_check
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py --out ../cases_check
	diff -r -q $(ECO1_SRC)/tests/cases $(ECO1_BUILD)/cases_check

# ---------------------------------------------------------------- synthesis

ECO1_CONFIG  := $(abspath eco/eco1/config.mk)
ECO1_RESULTS := $(ECO1_BUILD)/orfs/results/asap7/procyon_tile/base
ECO1_ORFS     = timeout 3h $(MAKE) --no-print-directory -C $(FLOW_HOME) \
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

# ---------------------------------------------------------------- layout stages

# Each stage starts from the one before and saves its database in
# build/eco1. The first starts from release 1.0's final layout and both
# synthesized netlists.
ECO1_SCRIPTS  := eco/eco1/scripts
ECO1_FINAL    := $(ECO1_BUILD)/final
ECO1_PYTHON    = timeout 1h openroad -python -no_init -exit
ECO1_OPENROAD  = timeout 3h openroad -no_init -exit -threads $(THREADS)

.PHONY: eco1 eco1-gds

$(ECO1_BUILD)/1_synth.odb: $(ECO1_BUILD)/1_synth.v
	cp $(ECO1_RESULTS)/1_synth.odb $@

$(ECO1_BUILD)/1_patch.inputs: $(FINAL_BUILD)/6_final.odb $(FLOW_BUILD)/1_synth.odb $(ECO1_BUILD)/1_synth.odb \
                              $(ECO1_SCRIPTS)/1_patch.py $(ECO1_SCRIPTS)/netlist.py FORCE
	$(hash_inputs)

$(ECO1_BUILD)/1_patch.odb: $(ECO1_BUILD)/1_patch.inputs
	@mkdir -p $(ECO1_BUILD)/logs $(ECO1_BUILD)/reports
	rm -f $@
	$(ECO1_PYTHON) $(ECO1_SCRIPTS)/1_patch.py 2>&1 | tee $(ECO1_BUILD)/logs/1_patch.log
	test -f $@

$(ECO1_BUILD)/2_scan.inputs: $(ECO1_BUILD)/1_patch.odb $(ECO1_SCRIPTS)/2_scan.py FORCE
	$(hash_inputs)

$(ECO1_BUILD)/2_scan.odb: $(ECO1_BUILD)/2_scan.inputs
	rm -f $@
	$(ECO1_PYTHON) $(ECO1_SCRIPTS)/2_scan.py 2>&1 | tee $(ECO1_BUILD)/logs/2_scan.log
	test -f $@

# The nets to reroute are those whose pins differ from the released layout.
$(ECO1_BUILD)/3_place.inputs: $(ECO1_BUILD)/2_scan.odb $(ECO1_SCRIPTS)/3_place.tcl $(ECO1_SCRIPTS)/rerouted.py \
                              flow/scripts/4_0_corners.tcl FORCE
	$(hash_inputs)

$(ECO1_BUILD)/3_place.odb: $(ECO1_BUILD)/3_place.inputs
	rm -f $@
	$(ECO1_OPENROAD) $(ECO1_SCRIPTS)/3_place.tcl 2>&1 | tee $(ECO1_BUILD)/logs/3_place.log
	DATABASE=$@ OUT=$(ECO1_BUILD)/reports/3_place.nets \
	    $(ECO1_PYTHON) $(ECO1_SCRIPTS)/rerouted.py 2>&1 | tee -a $(ECO1_BUILD)/logs/3_place.log

$(ECO1_BUILD)/4_route.inputs: $(ECO1_BUILD)/3_place.odb $(ECO1_SCRIPTS)/4_route.tcl FORCE
	$(hash_inputs)

# A stage that stops on a released pin without an access point records its
# net and runs again from its start, up to four times (4_route.tcl).
define eco1_access_retry
	rm -f $@ $(ECO1_BUILD)/reports/$(1).access
	for try in 1 2 3 4; do \
	    if $(2) 2>&1 | tee $(ECO1_BUILD)/logs/$(1).log; then exit 0; fi; \
	    grep -q "^ACCESS RETRY" $(ECO1_BUILD)/logs/$(1).log || exit 1; \
	    cp $(ECO1_BUILD)/logs/$(1).log $(ECO1_BUILD)/logs/$(1)_try$$try.log; \
	done; exit 1
endef

$(ECO1_BUILD)/4_route.odb: $(ECO1_BUILD)/4_route.inputs
	$(call eco1_access_retry,4_route,$(ECO1_OPENROAD) $(ECO1_SCRIPTS)/4_route.tcl)

# The repair reads its routed layout's parasitics, extracted in a session
# of their own.
$(ECO1_BUILD)/5_repair.inputs: $(ECO1_BUILD)/4_route.odb $(ECO1_SCRIPTS)/5_repair.tcl flow/scripts/extract.tcl \
                               constraints/procyon_tile_func.sdc FORCE
	$(hash_inputs)

$(ECO1_BUILD)/5_repair.odb: $(ECO1_BUILD)/5_repair.inputs
	DATABASE=$(ECO1_BUILD)/4_route.odb SPEF=$(ECO1_BUILD)/4_route.spef \
	    $(ECO1_OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(ECO1_BUILD)/logs/5_repair_extract.log
	$(call eco1_access_retry,5_repair,$(ECO1_OPENROAD) $(ECO1_SCRIPTS)/5_repair.tcl)

$(ECO1_BUILD)/6_final.inputs: $(ECO1_BUILD)/5_repair.odb $(ECO1_SCRIPTS)/6_final.tcl FORCE
	$(hash_inputs)

$(ECO1_FINAL)/6_final.odb: $(ECO1_BUILD)/6_final.inputs
	rm -f $@
	$(ECO1_OPENROAD) $(ECO1_SCRIPTS)/6_final.tcl 2>&1 | tee $(ECO1_BUILD)/logs/6_final.log

$(ECO1_FINAL)/6_final.def $(ECO1_FINAL)/6_final.v $(ECO1_FINAL)/6_final.spef: $(ECO1_FINAL)/6_final.odb

# ---------------------------------------------------------------- stream

$(ECO1_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(ECO1_FINAL)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(ECO1_FINAL) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(ECO1_FINAL)/6_final.gds: $(ECO1_FINAL)/6_final.odb $(ECO1_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' timeout 1h klayout -zz \
	    -rd design_name=procyon_tile \
	    -rd in_def=$(ECO1_FINAL)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file= \
	    -rd out_file=$@ \
	    -rd tech_file=$(ECO1_FINAL)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_BUILD)/logs/6_gds.log

eco1: $(ECO1_FINAL)/6_final.gds

# ---------------------------------------------------------------- views

# The ECO's views go to a build folder of their own and are committed under
# eco1/, so that release 1.0's rebuilt check still finds only its own.
ECO1_VIEWS := $(ECO1_BUILD)/views
# The layout that is signed off: ECO 1's with ECO 2 (mk/eco/eco2.mk).
ECO1_SIGNED := build/eco2/eco1/final
ECO1_CONFIG_TOML := signoff/procyon_tile_eco1.toml

.PHONY: eco1-views eco1-views-update eco1-final-checks eco1-signoff eco1-lock-bench

eco1-views: $(addprefix $(ECO1_SIGNED)/6_final.,odb spef gds)
	$(MAKE) --no-print-directory views VIEWS_SOURCE=$(ECO1_SIGNED) VIEWS_BUILD=$(ECO1_VIEWS)

eco1-views-update: eco1-views
	mkdir -p eco1/lef eco1/lib
	cp $(ECO1_VIEWS)/procyon_tile.lef eco1/lef/
	cp $(ECO1_VIEWS)/procyon_tile_SS.lib $(ECO1_VIEWS)/procyon_tile_TT.lib $(ECO1_VIEWS)/procyon_tile_FF.lib eco1/lib/

# ---------------------------------------------------------------- own checks

# The damaged copies of the SLVT and chain-end checks are made from release
# 1.0's layout, and the same scripts judge the ECO's.
eco1-final-checks: $(ECO1_SIGNED)/6_final.odb $(ECO1_SIGNED)/6_final.v eco1-views
	@failed=0; \
	DATABASE=$(ECO1_SIGNED)/6_final.odb SPEF=$(ECO1_SIGNED)/6_final.spef \
	    $(OPENROAD) scripts/check_final.tcl 2>&1 | tee $(ECO1_BUILD)/logs/check_final.log || failed=1; \
	timeout 10m openroad -python scripts/check_floorplan.py --chains $(ECO1_SIGNED)/6_final.odb 2>&1 \
	    | tee $(ECO1_BUILD)/logs/check_floorplan_final.log || failed=1; \
	timeout 30m $(PYTHON) tests/scan/run_scan.py --netlist $(ECO1_SIGNED)/6_final.v --out $(ECO1_BUILD)/scan || failed=1; \
	{ ! timeout 30m $(PYTHON) tests/scan/run_scan.py --netlist $(ECO1_SIGNED)/6_final.v --out $(ECO1_BUILD)/scan --damaged \
	    > $(ECO1_BUILD)/logs/scan_damaged.log 2>&1 && grep -q "SCAN FAIL" $(ECO1_BUILD)/logs/scan_damaged.log; } || failed=1; \
	$(MAKE) --no-print-directory -k $(VIEWS_CHECKS) \
	    VIEWS_SOURCE=$(ECO1_SIGNED) VIEWS_BUILD=$(ECO1_VIEWS) || failed=1; \
	exit $$failed

# ---------------------------------------------------------------- sign-off

# Release 1.0's stages, the ECO, its views, the sign-off command and the own
# checks. Every part runs even when an earlier one fails.
ECO1_SIGNOFF_OUT := build/signoff/procyon_tile_eco1

eco1-signoff: $(ECO1_SIGNED)/6_final.gds eco1-views $(ECO1_SRC)/design.json
	@failed=0; \
	$(SIGNOFF) run $(ECO1_CONFIG_TOML) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF_OUT) 2>&1 \
	    | tee build/signoff_procyon_tile_eco1.log || failed=1; \
	$(MAKE) --no-print-directory -k eco1-final-checks || failed=1; \
	exit $$failed

# The ECO's sources and bench, as CI runs them.
eco1-lock-bench: $(ECO1_SRC)/design.json
	$(SIGNOFF) run $(ECO1_CONFIG_TOML) --only lock,design,bench -j $(THREADS) --out build/signoff_eco1_bench

# ---------------------------------------------------------------- picture

.PHONY: eco1-image
eco1-image: $(ECO1_FINAL)/6_final.odb $(ECO1_SCRIPTS)/picture_boxes.py $(ECO1_SCRIPTS)/picture.py
	$(ECO1_PYTHON) $(ECO1_SCRIPTS)/picture_boxes.py 2>&1 | tee $(ECO1_BUILD)/logs/picture_boxes.log
	mkdir -p doc/images
	timeout 10m klayout -zz -r $(ECO1_SCRIPTS)/picture.py \
	    -rd boxes=$(ECO1_BUILD)/reports/picture_boxes.txt -rd image=doc/images/procyon_tile_eco1.png
