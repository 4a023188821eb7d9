# ==========================================================================
# g1125.mk
# The 1.125 GHz grade, rebuilt from release 1.1's sources
# ==========================================================================

G1125_BUILD     := build/g1125
G1125_SRC       := $(G1125_BUILD)/src
G1125_FLOW      := $(G1125_BUILD)/flow
G1125_FINAL     := $(G1125_BUILD)/final
G1125_SIGNED    := build/eco2/g1125/final
G1125_RUN       := $(G1125_BUILD)/run
G1125_PERIOD_PS := 888
G1125_SDC       := $(G1125_BUILD)/constraints/procyon_tile_func.sdc
G1125_SDC_SHIFT := $(G1125_BUILD)/constraints/procyon_tile_shift.sdc
G1125_TOML      := signoff/procyon_tile_1125.toml

.PHONY: g1125-src g1125-design-check g1125-design-rejects g1125-sdc g1125-synth g1125-floorplan g1125-place \
        g1125-cts g1125-groute g1125-route g1125-eco g1125-final g1125 g1125-early g1125-floorplan-check \
        g1125-lock-bench

# ---------------------------------------------------------------- sources

# Release 1.1's patched sources are copied, so that a timing patch of the
# grade's own could be applied here without touching release 1.1's.
G1125_DESIGN = PYTHONPATH=g1125/scripts $(PYTHON)

$(G1125_SRC)/src.inputs: $(ECO1_SRC)/design.json $(ECO1_SRC)/src.inputs design.json eco/eco1/design.patch \
                         g1125/scripts/design_json.py FORCE
	$(hash_inputs)

$(G1125_SRC)/design.json: $(G1125_SRC)/src.inputs
	rm -rf $(addprefix $(G1125_SRC)/,rtl tb model tests)
	cp -r $(addprefix $(ECO1_SRC)/,rtl tb model tests) $(G1125_SRC)/
	$(G1125_DESIGN) g1125/scripts/design_json.py --to $(G1125_SRC)/ --period-ns 0.$(G1125_PERIOD_PS) --out $@

g1125-src: $(G1125_SRC)/design.json

g1125-design-check: $(G1125_SRC)/design.json
	$(G1125_DESIGN) g1125/scripts/check_design_json.py --to $(G1125_SRC)/ --period-ns 0.$(G1125_PERIOD_PS) $<

# A generator patched to drop the saturation run must be caught.
G1125_BAD := $(G1125_BUILD)/design_rejects

g1125-design-rejects: $(G1125_SRC)/design.json tests/g1125/bad/design_json.patch
	rm -rf $(G1125_BAD) && mkdir -p $(G1125_BAD)
	patch -s --no-backup-if-mismatch --reject-file=- -o - g1125/scripts/design_json.py \
	    tests/g1125/bad/design_json.patch > $(G1125_BAD)/design_json.py
	cp g1125/scripts/check_design_json.py $(G1125_BAD)/
	PYTHONPATH=$(G1125_BAD) $(PYTHON) $(G1125_BAD)/design_json.py --to $(G1125_SRC)/ \
	    --period-ns 0.$(G1125_PERIOD_PS) --out $(G1125_BAD)/design.json
	! PYTHONPATH=$(G1125_BAD) $(PYTHON) $(G1125_BAD)/check_design_json.py --to $(G1125_SRC)/ \
	    --period-ns 0.$(G1125_PERIOD_PS) $(G1125_BAD)/design.json > $(G1125_BAD)/check.log 2>&1
	grep -q "^DESIGN FAIL: run list differs from the locked one" $(G1125_BAD)/check.log

# ---------------------------------------------------------------- constraints

# Release 1.0's constraints with the clock period alone changed. The edit
# must hit exactly one line, so a reworded clock line cannot slip through.
$(G1125_SDC): constraints/procyon_tile_func.sdc mk/grade/g1125.mk
	@mkdir -p $(@D)
	sed 's/^create_clock -name clk -period 941 /create_clock -name clk -period $(G1125_PERIOD_PS) /' $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 1
	mv $@.new $@

$(G1125_SDC_SHIFT): constraints/procyon_tile_shift.sdc
	@mkdir -p $(@D)
	cp $< $@

g1125-sdc: $(G1125_SDC) $(G1125_SDC_SHIFT)

# ---------------------------------------------------------------- synthesis

G1125_CONFIG  := $(abspath g1125/config.mk)
G1125_RESULTS := $(G1125_BUILD)/orfs/results/asap7/procyon_tile/base
G1125_ORFS     = timeout 3h $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(G1125_CONFIG) DONT_USE_CELLS='$(DONT_USE)'

$(G1125_FLOW)/1_synth.inputs: $(G1125_SRC)/src.inputs $(G1125_SRC)/design.json $(G1125_SDC) g1125/config.mk flow/config.mk FORCE
	$(hash_inputs)

$(G1125_FLOW)/1_synth.odb: $(G1125_FLOW)/1_synth.inputs
	@mkdir -p $(G1125_FLOW)/logs
	$(G1125_ORFS) clean_synth
	$(G1125_ORFS) synth 2>&1 | tee $(G1125_FLOW)/logs/1_synth.log
	cp $(G1125_RESULTS)/1_2_yosys.v $(G1125_FLOW)/1_synth.v
	cp $(G1125_RESULTS)/1_synth.odb $@

$(G1125_FLOW)/1_synth.v: $(G1125_FLOW)/1_synth.odb

g1125-synth: $(G1125_FLOW)/1_synth.odb

# ---------------------------------------------------------------- work folder

# Release 1.0's stage scripts run unchanged in a work folder whose
# build/flow, build/final and constraints lead to the grade's own. The
# grade's own scripts run there too.
$(G1125_RUN)/build/flow: | $(G1125_SDC) $(G1125_SDC_SHIFT)
	mkdir -p $(G1125_RUN)/build $(G1125_FLOW)/logs $(G1125_FINAL)
	ln -sfn $(CURDIR)/flow $(G1125_RUN)/flow
	ln -sfn $(CURDIR)/g1125 $(G1125_RUN)/g1125
	ln -sfn $(CURDIR)/scripts $(G1125_RUN)/scripts
	ln -sfn ../constraints $(G1125_RUN)/constraints
	ln -sfn ../../final $(G1125_RUN)/build/final
	ln -sfn ../../flow $@

G1125_OPENROAD = cd $(G1125_RUN) && $(OPENROAD)
G1125_COMMON  := flow/scripts/stage.tcl flow/scripts/4_0_corners.tcl flow/scripts/scan_order.tcl \
                 flow/scripts/hold_census.tcl flow/scripts/eco.tcl flow/scripts/clock_eco.tcl \
                 flow/scripts/extract.tcl $(G1125_SDC)

# ---------------------------------------------------------------- stages

define g1125_stage
$(G1125_FLOW)/$(1).inputs: $(G1125_FLOW)/$(2).odb $(3) $(G1125_COMMON) FORCE
	$$(hash_inputs)

$(G1125_FLOW)/$(1).odb: $(G1125_FLOW)/$(1).inputs | $(G1125_RUN)/build/flow
	rm -f $$@
	$$(G1125_OPENROAD) $(3) 2>&1 | tee $(CURDIR)/$(G1125_FLOW)/logs/$(1).log
endef

$(eval $(call g1125_stage,2_1_floorplan,1_synth,g1125/scripts/2_1_floorplan.tcl))
$(eval $(call g1125_stage,2_2_macros,2_1_floorplan,flow/scripts/2_2_macros.tcl))
$(eval $(call g1125_stage,2_3_pins,2_2_macros,flow/scripts/2_3_pins.tcl))
$(eval $(call g1125_stage,2_4_taps,2_3_pins,flow/scripts/2_4_taps.tcl))
$(eval $(call g1125_stage,2_5_pdn,2_4_taps,flow/scripts/2_5_pdn.tcl))
$(eval $(call g1125_stage,2_6_scan,2_5_pdn,flow/scripts/2_6_scan.tcl))
$(eval $(call g1125_stage,3_1_place,2_6_scan,flow/scripts/3_1_place.tcl))
$(eval $(call g1125_stage,3_2_repair,3_1_place,flow/scripts/3_2_repair.tcl))
$(eval $(call g1125_stage,3_3_scan,3_2_repair,flow/scripts/3_3_scan.tcl))
$(eval $(call g1125_stage,4_1_cts,3_3_scan,g1125/scripts/4_1_cts.tcl))
$(eval $(call g1125_stage,5_1_groute,4_1_cts,flow/scripts/5_1_groute.tcl))
$(eval $(call g1125_stage,5_2_droute,5_1_groute,flow/scripts/5_2_droute.tcl))

# Each ECO first extracts its routed layout in a session of its own.

# Each ECO first extracts its routed layout in a session of its own. A
# stage that stops on a pin without an access point records its net and
# runs again from its start, up to four times (g1125/scripts/eco.tcl). The
# access file is kept when the stage's inputs change, since it only adds
# nets to reroute.
$(G1125_FLOW)/5_3_eco.inputs: $(G1125_FLOW)/5_2_droute.odb g1125/scripts/5_3_eco.tcl g1125/scripts/eco.tcl \
                              $(G1125_COMMON) FORCE
	$(hash_inputs)

$(G1125_FLOW)/5_4_eco.inputs: $(G1125_FLOW)/5_3_eco.odb g1125/scripts/5_4_eco.tcl g1125/scripts/eco.tcl \
                              $(G1125_COMMON) FORCE
	$(hash_inputs)

$(G1125_FLOW)/5_3_eco.odb $(G1125_FLOW)/5_4_eco.odb: $(G1125_FLOW)/%.odb: $(G1125_FLOW)/%.inputs | $(G1125_RUN)/build/flow
	rm -f $@
	from=$$(sed -n 's/^set eco_from *//p' g1125/scripts/$*.tcl); \
	cd $(G1125_RUN) && DATABASE=build/flow/$$from.odb SPEF=build/flow/$$from.spef \
	    $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(CURDIR)/$(G1125_FLOW)/logs/$*_extract.log
	for try in 1 2 3 4; do \
	    if ( $(G1125_OPENROAD) g1125/scripts/$*.tcl ) 2>&1 | tee $(G1125_FLOW)/logs/$*.log; then exit 0; fi; \
	    grep -q "^ACCESS RETRY" $(G1125_FLOW)/logs/$*.log || exit 1; \
	    cp $(G1125_FLOW)/logs/$*.log $(G1125_FLOW)/logs/$*_try$$try.log; \
	done; exit 1

$(G1125_FLOW)/6_1_final.inputs: $(G1125_FLOW)/5_4_eco.odb flow/scripts/6_1_final.tcl $(G1125_COMMON) FORCE
	$(hash_inputs)

$(G1125_FINAL)/6_final.odb: $(G1125_FLOW)/6_1_final.inputs | $(G1125_RUN)/build/flow
	rm -f $@
	$(G1125_OPENROAD) flow/scripts/6_1_final.tcl 2>&1 | tee $(CURDIR)/$(G1125_FLOW)/logs/6_1_final.log

$(G1125_FINAL)/6_final.def $(G1125_FINAL)/6_final.v $(G1125_FINAL)/6_final.spef: $(G1125_FINAL)/6_final.odb

# ---------------------------------------------------------------- stream

$(G1125_FINAL)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(G1125_FINAL)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(G1125_FINAL) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

$(G1125_FINAL)/6_final.gds: $(G1125_FINAL)/6_final.odb $(G1125_FINAL)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' timeout 1h klayout -zz \
	    -rd design_name=procyon_tile \
	    -rd in_def=$(G1125_FINAL)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file= \
	    -rd out_file=$@ \
	    -rd tech_file=$(G1125_FINAL)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(G1125_FLOW)/logs/6_gds.log

# ---------------------------------------------------------------- stage targets

define g1125_check
	cd $(G1125_RUN) && STAGE=$(1) CHECKS="$(2)" MODE=func  $(OPENROAD) flow/scripts/check_stage.tcl 2>&1 \
	    | tee $(CURDIR)/$(G1125_FLOW)/logs/check_$(1)_func.log
	cd $(G1125_RUN) && STAGE=$(1) CHECKS="$(2)" MODE=shift $(OPENROAD) flow/scripts/check_stage.tcl 2>&1 \
	    | tee $(CURDIR)/$(G1125_FLOW)/logs/check_$(1)_shift.log
endef

g1125-floorplan: $(G1125_FLOW)/2_6_scan.odb
	$(call g1125_check,2_6_scan,setup macros supplies)

g1125-place: $(G1125_FLOW)/3_2_repair.odb
	$(call g1125_check,3_2_repair,setup macros supplies placed)

g1125-cts:    $(G1125_FLOW)/4_1_cts.odb
g1125-groute: $(G1125_FLOW)/5_1_groute.odb
g1125-route:  $(G1125_FLOW)/5_2_droute.odb
g1125-eco:    $(G1125_FLOW)/5_4_eco.odb
g1125-final:  $(G1125_FINAL)/6_final.odb
g1125:        $(G1125_FINAL)/6_final.gds

# ---------------------------------------------------------------- early checks

g1125-early: $(G1125_FLOW)/3_2_repair.odb $(G1125_SRC)/design.json
	$(SIGNOFF) run $(G1125_TOML) --early $< --out build/signoff_g1125_early

# ---------------------------------------------------------------- views

# The grade's views go to a build folder of their own, from its own
# constraints at 888 ps, and are committed under g1125/.
G1125_VIEWS      := $(G1125_BUILD)/views
G1125_VIEWS_VARS  = VIEWS_SOURCE=$(G1125_SIGNED) VIEWS_BUILD=$(G1125_VIEWS) \
                    VIEWS_SDC_func=$(G1125_SDC) VIEWS_PERIOD_func=$(G1125_PERIOD_PS)

.PHONY: g1125-views g1125-views-update g1125-signoff

g1125-views: $(addprefix $(G1125_SIGNED)/6_final.,odb spef gds) $(G1125_SDC) $(G1125_SDC_SHIFT)
	$(MAKE) --no-print-directory views $(G1125_VIEWS_VARS)

g1125-views-update: g1125-views
	mkdir -p g1125/lef g1125/lib
	cp $(G1125_VIEWS)/procyon_tile.lef g1125/lef/
	cp $(G1125_VIEWS)/procyon_tile_SS.lib $(G1125_VIEWS)/procyon_tile_TT.lib $(G1125_VIEWS)/procyon_tile_FF.lib g1125/lib/

# ---------------------------------------------------------------- sign-off

# The grade's stages, its views, the sign-off command and the own checks.
# The frozen check starts from release 1.0's pin stage. Every part runs
# even when an earlier one fails.
G1125_SIGNOFF_OUT := build/signoff/procyon_tile_1125

g1125-signoff: $(G1125_SIGNED)/6_final.gds g1125-views $(ECO2_SRC_g1125)/design.json $(FLOW_BUILD)/2_3_pins.odb
	@failed=0; \
	$(SIGNOFF) run $(G1125_TOML) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(G1125_SIGNOFF_OUT) 2>&1 \
	    | tee build/signoff_procyon_tile_1125.log || failed=1; \
	$(MAKE) --no-print-directory -k g1125-final-checks || failed=1; \
	exit $$failed

# The grade's sources and bench, as CI runs them.
g1125-lock-bench: $(G1125_SRC)/design.json $(G1125_SDC) $(G1125_SDC_SHIFT)
	$(SIGNOFF) run $(G1125_TOML) --only lock,design,bench -j $(THREADS) --out build/signoff_g1125_bench

# ---------------------------------------------------------------- picture

# The grade's layout, drawn as the README's overview of release 1.0.
.PHONY: g1125-image
g1125-image: $(G1125_SIGNED)/6_final.gds scripts/layout_gds_image.py
	mkdir -p doc/images
	timeout 20m klayout -zz -r scripts/layout_gds_image.py -rd picture=overview \
	    -rd gds=$< -rd image=doc/images/procyon_tile_1125.png \
	    -rd lefs="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef"
