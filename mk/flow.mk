# ==========================================================================
# flow.mk
# Synthesis, floorplan and placement of the tile
# ==========================================================================

FLOW_BUILD   := build/flow
FLOW_CONFIG  := $(abspath flow/config.mk)
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/procyon_tile/base
export FLOW_HOME ?= /opt/orfs/flow
THREADS      ?= 8
SIGNOFF      ?= signoff
OPENROAD     := timeout 3h openroad -no_init -exit -threads $(THREADS)

# The platform sets its own DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS     := timeout 3h $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(FLOW_CONFIG) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place early floorplan-check floorplan-check-damaged floorplan-check-rejects layout-image FORCE
FORCE:

# ---------------------------------------------------------------- input hashes

# A stage reruns when the hash of its inputs changes, not their dates. The
# .inputs file is rewritten only when its content differs. The scratch
# file carries the shell's process number, because the flows that CI runs
# side by side hash the shared patched sources at the same time.
define hash_inputs
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Gate checks: MODE, then CHECKS on STAGE.
define check_stage
	STAGE=$(1) CHECKS="$(2)" MODE=func  $(OPENROAD) flow/scripts/check_stage.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_$(1)_func.log
	STAGE=$(1) CHECKS="$(2)" MODE=shift $(OPENROAD) flow/scripts/check_stage.tcl 2>&1 | tee $(FLOW_BUILD)/logs/check_$(1)_shift.log
endef

# ---------------------------------------------------------------- synthesis

SYNTH_INPUTS := flow/config.mk constraints/procyon_tile_func.sdc rtl/files.f \
                $(sort $(wildcard rtl/*.sv))

$(FLOW_BUILD)/1_synth.inputs: $(SYNTH_INPUTS) FORCE
	$(hash_inputs)

$(FLOW_BUILD)/1_synth.odb: $(FLOW_BUILD)/1_synth.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(FLOW_BUILD)/1_synth.odb
	$(call check_stage,1_synth,setup)

# ---------------------------------------------------------------- openroad stages

define stage_rule
$(FLOW_BUILD)/$(1).inputs: $(FLOW_BUILD)/$(2).odb flow/scripts/$(1).tcl flow/scripts/stage.tcl \
                          constraints/procyon_tile_func.sdc FORCE
	$$(hash_inputs)

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	@mkdir -p $(FLOW_BUILD)/logs
	rm -f $$@
	$(OPENROAD) flow/scripts/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/logs/$(1).log
endef

$(eval $(call stage_rule,2_1_floorplan,1_synth))
$(eval $(call stage_rule,2_2_macros,2_1_floorplan))
$(eval $(call stage_rule,2_3_pins,2_2_macros))
$(eval $(call stage_rule,2_4_taps,2_3_pins))
$(eval $(call stage_rule,2_5_pdn,2_4_taps))
$(eval $(call stage_rule,2_6_scan,2_5_pdn))
$(eval $(call stage_rule,3_1_place,2_6_scan))
$(eval $(call stage_rule,3_2_repair,3_1_place))

floorplan: $(FLOW_BUILD)/2_6_scan.odb
	$(call check_stage,2_6_scan,setup macros supplies)

place: $(FLOW_BUILD)/3_2_repair.odb
	$(call check_stage,3_2_repair,setup macros supplies placed)

# ---------------------------------------------------------------- checks

early: $(FLOW_BUILD)/3_2_repair.odb
	$(SIGNOFF) run signoff/procyon_tile.toml --early $<

floorplan-check: $(FLOW_BUILD)/3_2_repair.odb
	timeout 10m openroad -python scripts/check_floorplan.py $<

# A copy with two south pins swapped, which the check must reject.
$(FLOW_BUILD)/damaged_pins.odb: $(FLOW_BUILD)/3_2_repair.odb flow/scripts/damage_pins.tcl
	$(OPENROAD) flow/scripts/damage_pins.tcl 2>&1 | tee $(FLOW_BUILD)/logs/damage_pins.log

floorplan-check-damaged: $(FLOW_BUILD)/damaged_pins.odb
	timeout 10m openroad -python scripts/check_floorplan.py $<

# Passes only when the check rejects the damaged copy for its pin order.
floorplan-check-rejects: $(FLOW_BUILD)/damaged_pins.odb
	! timeout 10m openroad -python scripts/check_floorplan.py $< > $(FLOW_BUILD)/logs/floorplan_check_damaged.log 2>&1
	grep -q "south pin order differs" $(FLOW_BUILD)/logs/floorplan_check_damaged.log

# ---------------------------------------------------------------- picture

layout-image: $(FLOW_BUILD)/3_2_repair.odb flow/scripts/layout_image.tcl scripts/layout_image.py
	$(OPENROAD) flow/scripts/layout_image.tcl 2>&1 | tee $(FLOW_BUILD)/logs/layout_image.log
	mkdir -p doc/images
	timeout 10m klayout -zz -r scripts/layout_image.py \
	    -rd boxes=$(FLOW_BUILD)/reports/placement_boxes.txt -rd image=doc/images/procyon_tile_placement.png
