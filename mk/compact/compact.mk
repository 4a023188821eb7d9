# ==========================================================================
# compact.mk
# The compact tile, rebuilt from release 1.1's sources
# ==========================================================================

COMPACT_BUILD     := build/compact
COMPACT_SRC       := $(COMPACT_BUILD)/src
COMPACT_FLOW      := $(COMPACT_BUILD)/flow
COMPACT_FINAL     := $(COMPACT_BUILD)/final
# The layout that is signed off: the compact tile's with ECO 2 (mk/eco/eco2.mk).
COMPACT_SIGNED    := build/eco2/compact/final
COMPACT_RUN       := $(COMPACT_BUILD)/run
COMPACT_PERIOD_NS := 0.941
COMPACT_TOML      := signoff/procyon_tile_compact.toml

.PHONY: compact-src compact-design-check compact-design-rejects compact-synth compact-floorplan compact-place \
        compact-trial compact-cts compact-groute compact-route compact-eco compact-final compact compact-early \
        compact-lock-bench

# ---------------------------------------------------------------- sources

# Release 1.1's patched sources are copied, as for the grade, and the
# design.json is the grade's generator run with the compact tile's folder
# and release 1.0's period.
COMPACT_DESIGN = PYTHONPATH=g1125/scripts $(PYTHON)

$(COMPACT_SRC)/src.inputs: $(ECO1_SRC)/design.json $(ECO1_SRC)/src.inputs design.json eco/eco1/design.patch \
                           g1125/scripts/design_json.py FORCE
	$(hash_inputs)

$(COMPACT_SRC)/design.json: $(COMPACT_SRC)/src.inputs
	rm -rf $(addprefix $(COMPACT_SRC)/,rtl tb model tests)
	cp -r $(addprefix $(ECO1_SRC)/,rtl tb model tests) $(COMPACT_SRC)/
	$(COMPACT_DESIGN) g1125/scripts/design_json.py --to $(COMPACT_SRC)/ --period-ns $(COMPACT_PERIOD_NS) --out $@

compact-src: $(COMPACT_SRC)/design.json

compact-design-check: $(COMPACT_SRC)/design.json
	$(COMPACT_DESIGN) g1125/scripts/check_design_json.py --to $(COMPACT_SRC)/ --period-ns $(COMPACT_PERIOD_NS) $<

# The grade's damaged generator, which drops the saturation run, must be
# caught here too.
COMPACT_BAD := $(COMPACT_BUILD)/design_rejects

compact-design-rejects: $(COMPACT_SRC)/design.json tests/g1125/bad/design_json.patch
	rm -rf $(COMPACT_BAD) && mkdir -p $(COMPACT_BAD)
	patch -s --no-backup-if-mismatch --reject-file=- -o - g1125/scripts/design_json.py \
	    tests/g1125/bad/design_json.patch > $(COMPACT_BAD)/design_json.py
	cp g1125/scripts/check_design_json.py $(COMPACT_BAD)/
	PYTHONPATH=$(COMPACT_BAD) $(PYTHON) $(COMPACT_BAD)/design_json.py --to $(COMPACT_SRC)/ \
	    --period-ns $(COMPACT_PERIOD_NS) --out $(COMPACT_BAD)/design.json
	! PYTHONPATH=$(COMPACT_BAD) $(PYTHON) $(COMPACT_BAD)/check_design_json.py --to $(COMPACT_SRC)/ \
	    --period-ns $(COMPACT_PERIOD_NS) $(COMPACT_BAD)/design.json > $(COMPACT_BAD)/check.log 2>&1
	grep -q "^DESIGN FAIL: run list differs from the locked one" $(COMPACT_BAD)/check.log

# ---------------------------------------------------------------- synthesis

# Release 1.0's constraints, unchanged: the compact tile runs at 941 ps.
COMPACT_CONFIG  := $(abspath compact/config.mk)
COMPACT_RESULTS := $(COMPACT_BUILD)/orfs/results/asap7/procyon_tile/base
COMPACT_ORFS     = timeout 3h $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                   DESIGN_CONFIG=$(COMPACT_CONFIG) DONT_USE_CELLS='$(DONT_USE)'

$(COMPACT_FLOW)/1_synth.inputs: $(COMPACT_SRC)/src.inputs $(COMPACT_SRC)/design.json constraints/procyon_tile_func.sdc \
                                compact/config.mk flow/config.mk FORCE
	$(hash_inputs)

$(COMPACT_FLOW)/1_synth.odb: $(COMPACT_FLOW)/1_synth.inputs
	@mkdir -p $(COMPACT_FLOW)/logs
	$(COMPACT_ORFS) clean_synth
	$(COMPACT_ORFS) synth 2>&1 | tee $(COMPACT_FLOW)/logs/1_synth.log
	cp $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_FLOW)/1_synth.v
	cp $(COMPACT_RESULTS)/1_synth.odb $@

$(COMPACT_FLOW)/1_synth.v: $(COMPACT_FLOW)/1_synth.odb

compact-synth: $(COMPACT_FLOW)/1_synth.odb

# ---------------------------------------------------------------- work folder

# Release 1.0's stage scripts run unchanged in a work folder whose
# build/flow and build/final lead to the compact tile's own.
$(COMPACT_RUN)/build/flow:
	mkdir -p $(COMPACT_RUN)/build $(COMPACT_FLOW)/logs $(COMPACT_FINAL)
	ln -sfn $(CURDIR)/flow $(COMPACT_RUN)/flow
	ln -sfn $(CURDIR)/g1125 $(COMPACT_RUN)/g1125
	ln -sfn $(CURDIR)/compact $(COMPACT_RUN)/compact
	ln -sfn $(CURDIR)/scripts $(COMPACT_RUN)/scripts
	ln -sfn $(CURDIR)/constraints $(COMPACT_RUN)/constraints
	ln -sfn ../../final $(COMPACT_RUN)/build/final
	ln -sfn ../../flow $@

COMPACT_OPENROAD = cd $(COMPACT_RUN) && $(OPENROAD)
COMPACT_COMMON  := flow/scripts/stage.tcl flow/scripts/4_0_corners.tcl flow/scripts/scan_order.tcl \
                   flow/scripts/hold_census.tcl flow/scripts/clock_eco.tcl flow/scripts/extract.tcl \
                   constraints/procyon_tile_func.sdc

# ---------------------------------------------------------------- stages

define compact_stage
$(COMPACT_FLOW)/$(1).inputs: $(COMPACT_FLOW)/$(2).odb $(3) $(COMPACT_COMMON) FORCE
	$$(hash_inputs)

$(COMPACT_FLOW)/$(1).odb: $(COMPACT_FLOW)/$(1).inputs | $(COMPACT_RUN)/build/flow
	rm -f $$@
	$$(COMPACT_OPENROAD) $(3) 2>&1 | tee $(CURDIR)/$(COMPACT_FLOW)/logs/$(1).log
endef

$(eval $(call compact_stage,2_1_floorplan,1_synth,compact/scripts/2_1_floorplan.tcl))
$(eval $(call compact_stage,2_2_macros,2_1_floorplan,compact/scripts/2_2_macros.tcl))
$(eval $(call compact_stage,2_3_pins,2_2_macros,flow/scripts/2_3_pins.tcl))
$(eval $(call compact_stage,2_4_taps,2_3_pins,flow/scripts/2_4_taps.tcl))
$(eval $(call compact_stage,2_5_pdn,2_4_taps,flow/scripts/2_5_pdn.tcl))
$(eval $(call compact_stage,2_6_scan,2_5_pdn,flow/scripts/2_6_scan.tcl))
$(eval $(call compact_stage,3_1_place,2_6_scan,compact/scripts/3_1_place.tcl))
$(eval $(call compact_stage,3_2_repair,3_1_place,flow/scripts/3_2_repair.tcl))
$(eval $(call compact_stage,3_3_scan,3_2_repair,flow/scripts/3_3_scan.tcl))
$(eval $(call compact_stage,4_1_cts,3_3_scan,compact/scripts/4_1_cts.tcl))
$(COMPACT_FLOW)/4_1_cts.inputs: compact/scripts/repair.tcl
$(eval $(call compact_stage,5_1_groute,4_1_cts,compact/scripts/5_1_groute.tcl))
$(eval $(call compact_stage,5_2_droute,5_1_groute,flow/scripts/5_2_droute.tcl))

# The trial: global route of the scan-stitched placement, before any tree.
$(eval $(call compact_stage,trial_groute,3_3_scan,compact/scripts/trial_groute.tcl))

# The band report is part of both stages' scripts.
$(COMPACT_FLOW)/3_1_place.inputs $(COMPACT_FLOW)/trial_groute.inputs: compact/scripts/bands.tcl

# The grade's ECO stages, with their pin access retries, and the access
# points of every pin renewed before the detailed route.
$(COMPACT_FLOW)/5_3_eco.inputs: $(COMPACT_FLOW)/5_2_droute.odb compact/scripts/5_3_eco.tcl compact/scripts/eco.tcl \
                                compact/scripts/repair.tcl compact/scripts/leaf_regroup.tcl \
                                $(COMPACT_COMMON) FORCE
	$(hash_inputs)

$(COMPACT_FLOW)/5_4_eco.inputs: $(COMPACT_FLOW)/5_3_eco.odb compact/scripts/5_4_eco.tcl compact/scripts/eco.tcl \
                                compact/scripts/repair.tcl \
                                $(COMPACT_COMMON) FORCE
	$(hash_inputs)

$(COMPACT_FLOW)/5_3_eco.odb $(COMPACT_FLOW)/5_4_eco.odb: $(COMPACT_FLOW)/%.odb: $(COMPACT_FLOW)/%.inputs \
        | $(COMPACT_RUN)/build/flow
	rm -f $@
	from=$$(sed -n 's/^set eco_from *//p' compact/scripts/$*.tcl); \
	cd $(COMPACT_RUN) && DATABASE=build/flow/$$from.odb SPEF=build/flow/$$from.spef \
	    $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(CURDIR)/$(COMPACT_FLOW)/logs/$*_extract.log
	for try in 1 2 3 4; do \
	    if ( $(COMPACT_OPENROAD) compact/scripts/$*.tcl ) 2>&1 | tee $(COMPACT_FLOW)/logs/$*.log; then exit 0; fi; \
	    grep -q "^ACCESS RETRY" $(COMPACT_FLOW)/logs/$*.log || exit 1; \
	    cp $(COMPACT_FLOW)/logs/$*.log $(COMPACT_FLOW)/logs/$*_try$$try.log; \
	done; exit 1

# The last markers of the ECO stages' router are routed again, and the
# final stage starts from there.
$(eval $(call compact_stage,5_5_clean,5_4_eco,compact/scripts/5_5_clean.tcl))
$(COMPACT_FLOW)/5_5_clean.inputs: $(COMPACT_FLOW)/reports/5_4_eco.drc

$(COMPACT_FLOW)/6_1_final.inputs: $(COMPACT_FLOW)/5_5_clean.odb compact/scripts/6_1_final.tcl $(COMPACT_COMMON) FORCE
	$(hash_inputs)

$(COMPACT_FINAL)/6_final.odb: $(COMPACT_FLOW)/6_1_final.inputs | $(COMPACT_RUN)/build/flow
	rm -f $@
	$(COMPACT_OPENROAD) compact/scripts/6_1_final.tcl 2>&1 | tee $(CURDIR)/$(COMPACT_FLOW)/logs/6_1_final.log

$(COMPACT_FINAL)/6_final.def $(COMPACT_FINAL)/6_final.v $(COMPACT_FINAL)/6_final.spef: $(COMPACT_FINAL)/6_final.odb

# ---------------------------------------------------------------- stream

$(COMPACT_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(COMPACT_FINAL)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(COMPACT_FINAL) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(COMPACT_FINAL)/6_final.gds: $(COMPACT_FINAL)/6_final.odb $(COMPACT_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' timeout 1h klayout -zz \
	    -rd design_name=procyon_tile \
	    -rd in_def=$(COMPACT_FINAL)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file= \
	    -rd out_file=$@ \
	    -rd tech_file=$(COMPACT_FINAL)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(COMPACT_FLOW)/logs/6_gds.log

# ---------------------------------------------------------------- stage targets

define compact_check
	cd $(COMPACT_RUN) && STAGE=$(1) CHECKS="$(2)" MODE=func  $(OPENROAD) flow/scripts/check_stage.tcl 2>&1 \
	    | tee $(CURDIR)/$(COMPACT_FLOW)/logs/check_$(1)_func.log
	cd $(COMPACT_RUN) && STAGE=$(1) CHECKS="$(2)" MODE=shift $(OPENROAD) flow/scripts/check_stage.tcl 2>&1 \
	    | tee $(CURDIR)/$(COMPACT_FLOW)/logs/check_$(1)_shift.log
endef

compact-floorplan: $(COMPACT_FLOW)/2_6_scan.odb
	$(call compact_check,2_6_scan,setup macros supplies)

compact-place: $(COMPACT_FLOW)/3_2_repair.odb
	$(call compact_check,3_2_repair,setup macros supplies placed)

compact-trial:  $(COMPACT_FLOW)/trial_groute.odb
compact-cts:    $(COMPACT_FLOW)/4_1_cts.odb
compact-groute: $(COMPACT_FLOW)/5_1_groute.odb
compact-route:  $(COMPACT_FLOW)/5_2_droute.odb
compact-eco:    $(COMPACT_FLOW)/5_4_eco.odb
compact-final:  $(COMPACT_FINAL)/6_final.odb
compact:        $(COMPACT_FINAL)/6_final.gds

# ---------------------------------------------------------------- early checks

compact-early: $(COMPACT_FLOW)/3_2_repair.odb $(COMPACT_SRC)/design.json
	$(SIGNOFF) run $(COMPACT_TOML) --early $< --out build/signoff_compact_early

# ---------------------------------------------------------------- views

# The compact tile's views go to a build folder of their own, from release
# 1.0's constraints at 941 ps, and are committed under compact/.
COMPACT_VIEWS      := $(COMPACT_BUILD)/views
COMPACT_VIEWS_VARS  = VIEWS_SOURCE=$(COMPACT_SIGNED) VIEWS_BUILD=$(COMPACT_VIEWS) \
                      VIEWS_LEF_DAMAGE=tests/compact/bad/procyon_tile_lef.patch

.PHONY: compact-views compact-views-update compact-signoff

compact-views: $(addprefix $(COMPACT_SIGNED)/6_final.,odb spef gds)
	$(MAKE) --no-print-directory views $(COMPACT_VIEWS_VARS)

compact-views-update: compact-views
	mkdir -p compact/lef compact/lib
	cp $(COMPACT_VIEWS)/procyon_tile.lef compact/lef/
	cp $(COMPACT_VIEWS)/procyon_tile_SS.lib $(COMPACT_VIEWS)/procyon_tile_TT.lib \
	    $(COMPACT_VIEWS)/procyon_tile_FF.lib compact/lib/

# ---------------------------------------------------------------- sign-off

# The compact tile's stages, its views, the sign-off command and the own
# checks. The frozen check starts from release 1.0's pin stage. Every part
# runs even when an earlier one fails.
COMPACT_SIGNOFF_OUT := build/signoff/procyon_tile_compact

compact-signoff: $(COMPACT_SIGNED)/6_final.gds compact-views $(COMPACT_SRC)/design.json $(FLOW_BUILD)/2_3_pins.odb
	@failed=0; \
	$(SIGNOFF) run $(COMPACT_TOML) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF_OUT) 2>&1 \
	    | tee build/signoff_procyon_tile_compact.log || failed=1; \
	$(MAKE) --no-print-directory -k compact-final-checks || failed=1; \
	exit $$failed

# The compact tile's sources and bench, as the grade's.
compact-lock-bench: $(COMPACT_SRC)/design.json
	$(SIGNOFF) run $(COMPACT_TOML) --only lock,design,bench -j $(THREADS) --out build/signoff_compact_bench

# ---------------------------------------------------------------- picture

.PHONY: compact-image
compact-image: $(COMPACT_SIGNED)/6_final.gds scripts/layout_gds_image.py
	mkdir -p doc/images
	timeout 20m klayout -zz -r scripts/layout_gds_image.py -rd picture=overview \
	    -rd gds=$< -rd image=doc/images/procyon_tile_compact.png \
	    -rd lefs="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef"

# The trial's placement by unit, drawn as release 1.0's.
.PHONY: compact-layout-image
compact-layout-image: $(COMPACT_FLOW)/3_2_repair.odb flow/scripts/layout_image.tcl scripts/layout_image.py \
                      | $(COMPACT_RUN)/build/flow
	$(COMPACT_OPENROAD) flow/scripts/layout_image.tcl 2>&1 | tee $(CURDIR)/$(COMPACT_FLOW)/logs/layout_image.log
	mkdir -p doc/images
	timeout 10m klayout -zz -r scripts/layout_image.py \
	    -rd boxes=$(COMPACT_FLOW)/reports/placement_boxes.txt -rd image=doc/images/procyon_tile_compact_placement.png
