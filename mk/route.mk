# ==========================================================================
# route.mk
# Scan, clock tree, routing, GDS and the full sign-off run
# ==========================================================================

FINAL_BUILD  := build/final
# The layout that is signed off: release 1.0's with ECO 2 (mk/eco/eco2.mk).
SIGNED_BUILD := build/eco2/base/final
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_OUT  := build/signoff/procyon_tile

.PHONY: scan cts groute route eco final gds routed-image signoff final-checks final-figures \
        final-figures-rejects final-floorplan final-floorplan-rejects scan-flush scan-flush-broken

# ---------------------------------------------------------------- stages

$(eval $(call stage_rule,3_3_scan,3_2_repair))

# The back-end stages load both corners from 4_0_corners.tcl in place of
# stage.tcl.
define route_stage
$(FLOW_BUILD)/$(1).inputs: $(FLOW_BUILD)/$(2).odb flow/scripts/$(1).tcl flow/scripts/4_0_corners.tcl \
                          constraints/procyon_tile_func.sdc FORCE
	$$(hash_inputs)

$(3): $(FLOW_BUILD)/$(1).inputs
	@mkdir -p $(FLOW_BUILD)/logs $(FINAL_BUILD)
	rm -f $$@
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
endef

$(eval $(call route_stage,4_1_cts,3_3_scan,$(FLOW_BUILD)/4_1_cts.odb))
$(eval $(call route_stage,5_1_groute,4_1_cts,$(FLOW_BUILD)/5_1_groute.odb))
$(eval $(call route_stage,5_2_droute,5_1_groute,$(FLOW_BUILD)/5_2_droute.odb))
# Each ECO reads its routed layout's parasitics, extracted in a session of
# their own, and the final stage reports the result. The second ECO repairs
# again on the routed clock edits of the first.
define eco_stage
$(FLOW_BUILD)/$(1).inputs: $(FLOW_BUILD)/$(2).odb flow/scripts/$(1).tcl flow/scripts/eco.tcl \
                          flow/scripts/clock_eco.tcl flow/scripts/extract.tcl \
                          flow/scripts/4_0_corners.tcl constraints/procyon_tile_func.sdc FORCE
	$$(hash_inputs)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	@mkdir -p $(FLOW_BUILD)/logs
	rm -f $$@
	DATABASE=$(FLOW_BUILD)/$(2).odb SPEF=$(FLOW_BUILD)/$(2).spef \
	    $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1)_extract.log
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
endef

$(eval $(call eco_stage,5_3_eco,5_2_droute))
$(eval $(call eco_stage,5_4_eco,5_3_eco))
$(eval $(call route_stage,6_1_final,5_4_eco,$(FINAL_BUILD)/6_final.odb))

$(FINAL_BUILD)/6_final.def $(FINAL_BUILD)/6_final.v $(FINAL_BUILD)/6_final.spef: $(FINAL_BUILD)/6_final.odb

scan:   $(FLOW_BUILD)/3_3_scan.odb
cts:    $(FLOW_BUILD)/4_1_cts.odb
groute: $(FLOW_BUILD)/5_1_groute.odb
route:  $(FLOW_BUILD)/5_2_droute.odb
eco:    $(FLOW_BUILD)/5_4_eco.odb
final:  $(FINAL_BUILD)/6_final.odb

# ---------------------------------------------------------------- stream

# The technology file lists LEFs relative to the DEF's folder, so it is
# written there. No macro has a GDS in the kit, so both stay empty cells.
$(FINAL_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(FINAL_BUILD)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $< --output $@ --reference-dir $(FINAL_BUILD) \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	                $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# The GDS follows the database, which the final stage writes with the DEF:
# hung on the DEF, which has no recipe of its own, make kept an old GDS.
$(FINAL_BUILD)/6_final.gds: $(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' timeout 1h klayout -zz \
	    -rd design_name=procyon_tile \
	    -rd in_def=$(FINAL_BUILD)/6_final.def \
	    -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file= \
	    -rd out_file=$@ \
	    -rd tech_file=$(FINAL_BUILD)/klayout.lyt \
	    -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/6_gds.log

gds: $(FINAL_BUILD)/6_final.gds

# Pictures drawn from the GDS. IMAGE_GDS points them at another run's GDS.
IMAGE_GDS ?= $(FINAL_BUILD)/6_final.gds

routed-image: $(IMAGE_GDS) scripts/layout_gds_image.py
	mkdir -p doc/images
	timeout 20m klayout -zz -r scripts/layout_gds_image.py \
	    -rd gds=$< -rd image=doc/images/procyon_tile_routed.png

# The README's overview: cells, macros, signal routing and pins, without the
# supply. Tracing the supply takes about 2.5 GB.
.PHONY: overview-image
overview-image: $(IMAGE_GDS) scripts/layout_gds_image.py
	mkdir -p doc/images
	timeout 20m klayout -zz -r scripts/layout_gds_image.py -rd picture=overview \
	    -rd gds=$< -rd image=doc/images/procyon_tile_overview.png \
	    -rd lefs="$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef"

# ---------------------------------------------------------------- own checks

final-figures: $(SIGNED_BUILD)/6_final.odb
	DATABASE=$(SIGNED_BUILD)/6_final.odb SPEF=$(SIGNED_BUILD)/6_final.spef \
	    $(OPENROAD) scripts/check_final.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_final.log

# A copy with every LVT cell swapped to SLVT, which the check must reject.
$(FLOW_BUILD)/damaged_slvt.odb: $(FINAL_BUILD)/6_final.odb flow/scripts/damage_slvt.tcl
	$(OPENROAD) flow/scripts/damage_slvt.tcl 2>&1 | tee $(FLOW_BUILD)/logs/damage_slvt.log

final-figures-rejects: $(FLOW_BUILD)/damaged_slvt.odb
	! DATABASE=$< SPEF=$(FINAL_BUILD)/6_final.spef \
	    $(OPENROAD) scripts/check_final.tcl > $(FLOW_BUILD)/logs/check_final_damaged.log 2>&1
	grep -q "FAIL: SLVT share" $(FLOW_BUILD)/logs/check_final_damaged.log

final-floorplan: $(SIGNED_BUILD)/6_final.odb
	timeout 10m openroad -python scripts/check_floorplan.py --chains $< 2>&1 | tee $(FLOW_BUILD)/logs/check_floorplan_final.log

# A copy whose chain 0 starts under a unit clock gate, which the check must
# reject.
$(FLOW_BUILD)/damaged_chain.odb: $(FINAL_BUILD)/6_final.odb flow/scripts/damage_chain.tcl
	$(OPENROAD) flow/scripts/damage_chain.tcl 2>&1 | tee $(FLOW_BUILD)/logs/damage_chain.log

final-floorplan-rejects: $(FLOW_BUILD)/damaged_chain.odb
	! timeout 10m openroad -python scripts/check_floorplan.py --chains $< > $(FLOW_BUILD)/logs/check_floorplan_damaged_chain.log 2>&1
	grep -q "chain 0 starts on .*, under g_slot" $(FLOW_BUILD)/logs/check_floorplan_damaged_chain.log

scan-flush: $(SIGNED_BUILD)/6_final.v
	timeout 30m $(PYTHON) tests/scan/run_scan.py --netlist $<

# Passes only when the flush rejects a copy with one chain cut.
scan-flush-broken: $(SIGNED_BUILD)/6_final.v
	@mkdir -p build/scan
	! timeout 30m $(PYTHON) tests/scan/run_scan.py --netlist $< --damaged > build/scan/damaged.log 2>&1
	grep -q "SCAN FAIL" build/scan/damaged.log

final-checks: final-figures final-figures-rejects final-floorplan final-floorplan-rejects scan-flush scan-flush-broken \
              model-check model-check-rejects

# ---------------------------------------------------------------- sign-off

# Every check runs even when an earlier one fails, and the target fails if
# any did. SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=
signoff: $(SIGNED_BUILD)/6_final.gds
	@failed=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee build/signoff_procyon_tile.log || failed=1; \
	$(MAKE) --no-print-directory -k final-checks || failed=1; \
	exit $$failed
