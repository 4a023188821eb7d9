# ==========================================================================
# eco2.mk
# ECO 2: fill halves and drain select qualified, on every layout
# ==========================================================================

ECO2_SCRIPTS  := eco/eco2/scripts
ECO2_PYTHON    = timeout 1h openroad -python -no_init -exit
ECO2_OPENROAD  = timeout 3h openroad -no_init -exit -threads $(THREADS)

# ---------------------------------------------------------------- synthesis

# Sign-off's equivalence check compares each layout with the patched RTL of
# its line, synthesized with release 1.0's settings.
ECO2_ORFS = timeout 3h $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(abspath eco/eco2/config.mk) DONT_USE_CELLS='$(DONT_USE)'

define eco2_synth
$(ECO2_SYNTH_$(1))/1_synth.inputs: build/eco2/src/$(1)/design.json build/eco2/src/$(1)/src.inputs eco/eco2/config.mk \
                                   $(SYNTH_INPUTS) FORCE
	$$(hash_inputs)

$(ECO2_SYNTH_$(1))/1_synth.v: $(ECO2_SYNTH_$(1))/1_synth.inputs
	@mkdir -p $(ECO2_SYNTH_$(1))/logs
	$(ECO2_ORFS) ECO2_LINE=$(1) clean_synth
	$(ECO2_ORFS) ECO2_LINE=$(1) synth 2>&1 | tee $(ECO2_SYNTH_$(1))/logs/1_synth.log
	cp $(ECO2_SYNTH_$(1))/orfs/results/asap7/procyon_tile/base/1_2_yosys.v $$@
endef

ECO2_SYNTH_base := build/eco2/synth/base
ECO2_SYNTH_eco1 := build/eco2/synth/eco1
$(eval $(call eco2_synth,base))
$(eval $(call eco2_synth,eco1))

# ---------------------------------------------------------------- layout stages

# Each configuration's ECO starts from its final layout and saves its stages
# in build/eco2/NAME. A stage that stops on a released pin without an
# access point records its net and runs again, up to four times.
define eco2_access_retry
	rm -f $$@ $(1)/reports/$(2).access
	for try in 1 2 3 4; do \
	    if $(3) 2>&1 | tee $(1)/logs/$(2).log; then exit 0; fi; \
	    grep -q "^ACCESS RETRY" $(1)/logs/$(2).log || exit 1; \
	    cp $(1)/logs/$(2).log $(1)/logs/$(2)_try$$$$try.log; \
	done; exit 1
endef

# NAME, start folder, SDC. The compact tile and the grade are read after
# this file, so their folders are written out.
define eco2_layout
ECO2_BUILD_$(1) := build/eco2/$(1)
ECO2_FINAL_$(1) := build/eco2/$(1)/final
ECO2_ENV_$(1)   := ECO2_BUILD=build/eco2/$(1) ECO2_START=$(2)/6_final.odb ECO2_SDC=$(3)

build/eco2/$(1)/1_patch.inputs: $(2)/6_final.odb $(ECO2_SCRIPTS)/1_patch.py FORCE
	$$(hash_inputs)

build/eco2/$(1)/1_patch.odb: build/eco2/$(1)/1_patch.inputs
	@mkdir -p build/eco2/$(1)/logs build/eco2/$(1)/reports
	rm -f $$@
	$$(ECO2_ENV_$(1)) $(ECO2_PYTHON) $(ECO2_SCRIPTS)/1_patch.py 2>&1 | tee build/eco2/$(1)/logs/1_patch.log
	test -f $$@

build/eco2/$(1)/2_route.inputs: build/eco2/$(1)/1_patch.odb $(ECO2_SCRIPTS)/2_route.tcl $(ECO2_SCRIPTS)/eco2.tcl \
                                flow/scripts/4_0_corners.tcl FORCE
	$$(hash_inputs)

build/eco2/$(1)/2_route.odb: build/eco2/$(1)/2_route.inputs
	$(call eco2_access_retry,build/eco2/$(1),2_route,$$(ECO2_ENV_$(1)) $(ECO2_OPENROAD) $(ECO2_SCRIPTS)/2_route.tcl)

build/eco2/$(1)/3_repair.inputs: build/eco2/$(1)/2_route.odb $(ECO2_SCRIPTS)/3_repair.tcl $(ECO2_SCRIPTS)/eco2.tcl \
                                 flow/scripts/extract.tcl flow/scripts/4_0_corners.tcl $(3) FORCE
	$$(hash_inputs)

build/eco2/$(1)/3_repair.odb: build/eco2/$(1)/3_repair.inputs
	DATABASE=build/eco2/$(1)/2_route.odb SPEF=build/eco2/$(1)/2_route.spef \
	    $(ECO2_OPENROAD) flow/scripts/extract.tcl 2>&1 | tee build/eco2/$(1)/logs/3_repair_extract.log
	$(call eco2_access_retry,build/eco2/$(1),3_repair,$$(ECO2_ENV_$(1)) $(ECO2_OPENROAD) $(ECO2_SCRIPTS)/3_repair.tcl)

build/eco2/$(1)/6_final.inputs: build/eco2/$(1)/3_repair.odb $(ECO2_SCRIPTS)/4_final.tcl $(ECO2_SCRIPTS)/eco2.tcl \
                                flow/scripts/4_0_corners.tcl $(3) FORCE
	$$(hash_inputs)

build/eco2/$(1)/final/6_final.odb: build/eco2/$(1)/6_final.inputs
	@mkdir -p build/eco2/$(1)/final
	rm -f $$@
	$$(ECO2_ENV_$(1)) $(ECO2_OPENROAD) $(ECO2_SCRIPTS)/4_final.tcl 2>&1 | tee build/eco2/$(1)/logs/4_final.log

build/eco2/$(1)/final/6_final.def build/eco2/$(1)/final/6_final.v build/eco2/$(1)/final/6_final.spef: \
        build/eco2/$(1)/final/6_final.odb

build/eco2/$(1)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p build/eco2/$(1)/final
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $$< --output $$@ --reference-dir build/eco2/$(1)/final \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

build/eco2/$(1)/final/6_final.gds: build/eco2/$(1)/final/6_final.odb build/eco2/$(1)/final/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' timeout 1h klayout -zz \
	    -rd design_name=procyon_tile \
	    -rd in_def=build/eco2/$(1)/final/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file= \
	    -rd out_file=$$@ \
	    -rd tech_file=build/eco2/$(1)/final/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/eco2/$(1)/logs/6_gds.log

.PHONY: eco2-$(1)
eco2-$(1): build/eco2/$(1)/final/6_final.gds
endef

$(eval $(call eco2_layout,base,build/final,constraints/procyon_tile_func.sdc))
$(eval $(call eco2_layout,eco1,build/eco1/final,constraints/procyon_tile_func.sdc))
$(eval $(call eco2_layout,compact,build/compact/final,constraints/procyon_tile_func.sdc))
$(eval $(call eco2_layout,g1125,build/g1125/final,build/g1125/constraints/procyon_tile_func.sdc))

# ---------------------------------------------------------------- sign-off

# The sign-off runs of release 1.0, ECO 1, the compact tile and the grade
# judge these layouts against their line's patched sources and synthesis. The source
# copies are made in eco2_src.mk.
signoff: build/eco2/synth/base/1_synth.v build/eco2/src/base/design.json
eco1-signoff: build/eco2/synth/eco1/1_synth.v build/eco2/src/eco1/design.json
compact-signoff: build/eco2/synth/eco1/1_synth.v build/eco2/src/compact/design.json
g1125-signoff: build/eco2/synth/eco1/1_synth.v build/eco2/src/g1125/design.json
early: build/eco2/src/base/design.json
compact-early: build/eco2/src/compact/design.json
g1125-early: build/eco2/src/g1125/design.json
