# ==========================================================================
# compact_checks.mk
# Own checks of the compact tile's layout
# ==========================================================================

COMPACT_DIE_WIDTH        := 218.16
COMPACT_DIE_HEIGHT       := 110.16
COMPACT_UTILIZATION_PCT  := 60
COMPACT_IO_BAND_UM       := 11.5
COMPACT_LOGS             := $(COMPACT_BUILD)/logs
COMPACT_SPREAD           := $(COMPACT_BUILD)/reports/clock_spread.txt
COMPACT_SDC              ?= constraints/procyon_tile_func.sdc

# Clock tree targets at SS
COMPACT_INSERTION_MAX_PS ?= 330
COMPACT_SPREAD_MAX_PS    ?= 110

# The outline is fixed, so the check holds the die and core to it and the
# starting utilization to 60% within one point. The banks sit lower than in
# release 1.0, above an I/O band of 11.5 um.
COMPACT_FLOORPLAN_CHECK = timeout 10m openroad -python scripts/check_floorplan.py \
                          --die $(COMPACT_DIE_WIDTH)x$(COMPACT_DIE_HEIGHT) \
                          --utilization $(COMPACT_UTILIZATION_PCT) --io-band $(COMPACT_IO_BAND_UM)

.PHONY: compact-floorplan-check compact-floorplan-check-rejects compact-clock-spread compact-final-checks

# ---------------------------------------------------------------- floorplan

compact-floorplan-check: $(COMPACT_FLOW)/3_2_repair.odb
	@mkdir -p $(COMPACT_LOGS)
	$(COMPACT_FLOORPLAN_CHECK) $< 2>&1 | tee $(COMPACT_LOGS)/check_floorplan.log

# The damage scripts read and write build/flow, which in the work folder is
# the compact tile's.
$(COMPACT_FLOW)/damaged_outline.odb: $(COMPACT_FLOW)/3_2_repair.odb g1125/scripts/damage_outline.tcl \
                                     | $(COMPACT_RUN)/build/flow
	@mkdir -p $(COMPACT_LOGS)
	rm -f $@
	$(COMPACT_OPENROAD) g1125/scripts/damage_outline.tcl 2>&1 | tee $(CURDIR)/$(COMPACT_LOGS)/damage_outline.log

$(COMPACT_FLOW)/damaged_pins.odb: $(COMPACT_FLOW)/3_2_repair.odb flow/scripts/damage_pins.tcl | $(COMPACT_RUN)/build/flow
	@mkdir -p $(COMPACT_LOGS)
	rm -f $@
	$(COMPACT_OPENROAD) flow/scripts/damage_pins.tcl 2>&1 | tee $(CURDIR)/$(COMPACT_LOGS)/damage_pins.log

$(COMPACT_FLOW)/damaged_utilization.odb: $(COMPACT_FLOW)/3_2_repair.odb compact/scripts/damage_utilization.tcl \
                                         | $(COMPACT_RUN)/build/flow
	@mkdir -p $(COMPACT_LOGS)
	rm -f $@
	$(COMPACT_OPENROAD) compact/scripts/damage_utilization.tcl 2>&1 \
	    | tee $(CURDIR)/$(COMPACT_LOGS)/damage_utilization.log

# Passes only when the check rejects a die one row taller for its outline,
# two swapped south pins for their order and a recorded cell area of 62%
# for the starting utilization.
compact-floorplan-check-rejects: $(addprefix $(COMPACT_FLOW)/damaged_,outline.odb pins.odb utilization.odb)
	! $(COMPACT_FLOORPLAN_CHECK) $(COMPACT_FLOW)/damaged_outline.odb \
	    > $(COMPACT_LOGS)/check_floorplan_damaged_outline.log 2>&1
	grep -q "^FAIL: die is .*, not $(COMPACT_DIE_WIDTH) x $(COMPACT_DIE_HEIGHT) um" \
	    $(COMPACT_LOGS)/check_floorplan_damaged_outline.log
	! $(COMPACT_FLOORPLAN_CHECK) $(COMPACT_FLOW)/damaged_pins.odb > $(COMPACT_LOGS)/check_floorplan_damaged_pins.log 2>&1
	grep -q "^FAIL: south pin order differs" $(COMPACT_LOGS)/check_floorplan_damaged_pins.log
	! $(COMPACT_FLOORPLAN_CHECK) $(COMPACT_FLOW)/damaged_utilization.odb \
	    > $(COMPACT_LOGS)/check_floorplan_damaged_utilization.log 2>&1
	grep -q "^FAIL: starting utilization .* is not $(COMPACT_UTILIZATION_PCT)% within one point" \
	    $(COMPACT_LOGS)/check_floorplan_damaged_utilization.log

# ---------------------------------------------------------------- clock spread

# Registers and macros apart at SS, TT and FF, a session each. The
# registers' latest arrival and spread at SS are held to the compact tile's
# clock tree targets. Sets failed=1 in the recipe's shell on a miss.
define compact_clock_spread
rm -f $(COMPACT_SPREAD); \
for corner in SS TT FF; do \
    limits=""; \
    if [ $$corner = SS ]; then \
        limits="INSERTION_MAX=$(COMPACT_INSERTION_MAX_PS) SPREAD_MAX=$(COMPACT_SPREAD_MAX_PS)"; \
    fi; \
    env CORNER=$$corner $$limits DATABASE=$(COMPACT_SIGNED)/6_final.odb SPEF=$(COMPACT_SIGNED)/6_final.spef \
        SDC=$(COMPACT_SDC) $(OPENROAD) scripts/clock_spread.tcl > $(COMPACT_LOGS)/clock_spread_$$corner.log 2>&1 \
        || failed=1; \
    grep -E "^(registers|macros)_|^FAIL" $(COMPACT_LOGS)/clock_spread_$$corner.log >> $(COMPACT_SPREAD) || failed=1; \
done; \
cat $(COMPACT_SPREAD)
endef

compact-clock-spread: $(COMPACT_SIGNED)/6_final.odb $(COMPACT_SIGNED)/6_final.spef $(COMPACT_SDC)
	@mkdir -p $(COMPACT_LOGS) $(dir $(COMPACT_SPREAD))
	@failed=0; \
	$(compact_clock_spread); \
	exit $$failed

# ---------------------------------------------------------------- final checks

# Release 1.0's checks on the compact tile's layout, with release 1.0's SDC
# and period. Every part runs even when an earlier one fails. The damage
# scripts run in the work folder, each in a subshell, so that its cd does
# not carry over to the next part.
compact-final-checks: $(addprefix $(COMPACT_SIGNED)/6_final.,odb spef v) $(COMPACT_SDC) | $(COMPACT_RUN)/build/flow
	@mkdir -p $(COMPACT_LOGS) $(dir $(COMPACT_SPREAD))
	@failed=0; \
	DATABASE=$(COMPACT_SIGNED)/6_final.odb SPEF=$(COMPACT_SIGNED)/6_final.spef SDC=$(COMPACT_SDC) \
	    $(OPENROAD) scripts/check_final.tcl 2>&1 | tee $(COMPACT_LOGS)/check_final.log || failed=1; \
	{ ( $(COMPACT_OPENROAD) flow/scripts/damage_slvt.tcl ) > $(COMPACT_LOGS)/damage_slvt.log 2>&1 \
	  && ! DATABASE=$(COMPACT_FLOW)/damaged_slvt.odb SPEF=$(COMPACT_FINAL)/6_final.spef SDC=$(COMPACT_SDC) \
	       $(OPENROAD) scripts/check_final.tcl > $(COMPACT_LOGS)/check_final_damaged.log 2>&1 \
	  && grep -q "^FAIL: SLVT share" $(COMPACT_LOGS)/check_final_damaged.log; } || failed=1; \
	$(COMPACT_FLOORPLAN_CHECK) --chains $(COMPACT_SIGNED)/6_final.odb 2>&1 \
	    | tee $(COMPACT_LOGS)/check_floorplan_final.log || failed=1; \
	{ ( $(COMPACT_OPENROAD) flow/scripts/damage_chain.tcl ) > $(COMPACT_LOGS)/damage_chain.log 2>&1 \
	  && ! $(COMPACT_FLOORPLAN_CHECK) --chains $(COMPACT_FLOW)/damaged_chain.odb \
	       > $(COMPACT_LOGS)/check_floorplan_damaged_chain.log 2>&1 \
	  && grep -q "^FAIL: chain 0 starts on .*, under g_slot" $(COMPACT_LOGS)/check_floorplan_damaged_chain.log; } \
	    || failed=1; \
	timeout 30m $(PYTHON) tests/scan/run_scan.py --netlist $(COMPACT_SIGNED)/6_final.v --out $(COMPACT_BUILD)/scan \
	    || failed=1; \
	{ ! timeout 30m $(PYTHON) tests/scan/run_scan.py --netlist $(COMPACT_SIGNED)/6_final.v --out $(COMPACT_BUILD)/scan \
	      --damaged > $(COMPACT_LOGS)/scan_damaged.log 2>&1 \
	  && grep -q "SCAN FAIL" $(COMPACT_LOGS)/scan_damaged.log; } || failed=1; \
	$(compact_clock_spread); \
	$(MAKE) --no-print-directory -k $(VIEWS_CHECKS) $(COMPACT_VIEWS_VARS) || failed=1; \
	exit $$failed
