# ==========================================================================
# g1125_checks.mk
# Own checks of the 1.125 GHz grade's layout
# ==========================================================================

G1125_DIE_WIDTH        := 249.48
G1125_DIE_HEIGHT       := 125.82
G1125_LOGS             := $(G1125_BUILD)/logs
G1125_SPREAD           := $(G1125_BUILD)/reports/clock_spread.txt

# Clock tree targets at SS (block specification, section 13.3)
G1125_INSERTION_MAX_PS ?= 340
G1125_SPREAD_MAX_PS    ?= 100

# The outline is release 1.0's, so the check holds the die and core to it
# and only reports the starting utilization.
G1125_FLOORPLAN_CHECK = timeout 10m openroad -python scripts/check_floorplan.py \
                        --die $(G1125_DIE_WIDTH)x$(G1125_DIE_HEIGHT)

.PHONY: g1125-floorplan-check g1125-floorplan-check-rejects g1125-clock-spread g1125-final-checks

# ---------------------------------------------------------------- floorplan

g1125-floorplan-check: $(G1125_FLOW)/3_2_repair.odb
	@mkdir -p $(G1125_LOGS)
	$(G1125_FLOORPLAN_CHECK) $< 2>&1 | tee $(G1125_LOGS)/check_floorplan.log

# Release 1.0's damage scripts read and write build/flow, which in the work
# folder is the grade's.
$(G1125_FLOW)/damaged_outline.odb: $(G1125_FLOW)/3_2_repair.odb g1125/scripts/damage_outline.tcl | $(G1125_RUN)/build/flow
	@mkdir -p $(G1125_LOGS)
	rm -f $@
	$(G1125_OPENROAD) g1125/scripts/damage_outline.tcl 2>&1 | tee $(CURDIR)/$(G1125_LOGS)/damage_outline.log

$(G1125_FLOW)/damaged_pins.odb: $(G1125_FLOW)/3_2_repair.odb flow/scripts/damage_pins.tcl | $(G1125_RUN)/build/flow
	@mkdir -p $(G1125_LOGS)
	rm -f $@
	$(G1125_OPENROAD) flow/scripts/damage_pins.tcl 2>&1 | tee $(CURDIR)/$(G1125_LOGS)/damage_pins.log

# Passes only when the check rejects a die one row taller for its outline
# and two swapped south pins for their order.
g1125-floorplan-check-rejects: $(G1125_FLOW)/damaged_outline.odb $(G1125_FLOW)/damaged_pins.odb
	! $(G1125_FLOORPLAN_CHECK) $(G1125_FLOW)/damaged_outline.odb > $(G1125_LOGS)/check_floorplan_damaged_outline.log 2>&1
	grep -q "^FAIL: die is .*, not $(G1125_DIE_WIDTH) x $(G1125_DIE_HEIGHT) um" \
	    $(G1125_LOGS)/check_floorplan_damaged_outline.log
	! $(G1125_FLOORPLAN_CHECK) $(G1125_FLOW)/damaged_pins.odb > $(G1125_LOGS)/check_floorplan_damaged_pins.log 2>&1
	grep -q "^FAIL: south pin order differs" $(G1125_LOGS)/check_floorplan_damaged_pins.log

# ---------------------------------------------------------------- clock spread

# Registers and macros apart at SS, TT and FF, a session each. The
# registers' latest arrival and spread at SS are held to the grade's clock
# tree targets. Sets failed=1 in the recipe's shell on a miss.
define g1125_clock_spread
rm -f $(G1125_SPREAD); \
for corner in SS TT FF; do \
    limits=""; \
    if [ $$corner = SS ]; then \
        limits="INSERTION_MAX=$(G1125_INSERTION_MAX_PS) SPREAD_MAX=$(G1125_SPREAD_MAX_PS)"; \
    fi; \
    env CORNER=$$corner $$limits DATABASE=$(G1125_SIGNED)/6_final.odb SPEF=$(G1125_SIGNED)/6_final.spef \
        SDC=$(G1125_SDC) $(OPENROAD) scripts/clock_spread.tcl > $(G1125_LOGS)/clock_spread_$$corner.log 2>&1 \
        || failed=1; \
    grep -E "^(registers|macros)_|^FAIL" $(G1125_LOGS)/clock_spread_$$corner.log >> $(G1125_SPREAD) || failed=1; \
done; \
cat $(G1125_SPREAD)
endef

g1125-clock-spread: $(G1125_SIGNED)/6_final.odb $(G1125_SIGNED)/6_final.spef $(G1125_SDC)
	@mkdir -p $(G1125_LOGS) $(dir $(G1125_SPREAD))
	@failed=0; \
	$(g1125_clock_spread); \
	exit $$failed

# ---------------------------------------------------------------- final checks

# The grade is a drop-in for release 1.0: its signed-off layout keeps
# release 1.0's ports, pin shapes and outline. Sign-off's frozen check
# starts from the grade's own layout before ECO 2, so this is the own check
# against release 1.0's pin stage; the damaged pin copy must fail it.
G1125_COMPARE_PINS = timeout 10m openroad -python -no_init -exit scripts/compare_pins.py

# Release 1.0's checks on the grade's layout and SDC. Every part runs even
# when an earlier one fails. The damage scripts run in the work folder, each
# in a subshell, so that its cd does not carry over to the next part.
# G1125_VIEWS_VARS gives the views the grade's SDC and period.
g1125-final-checks: $(addprefix $(G1125_SIGNED)/6_final.,odb spef v) $(G1125_SDC) $(FLOW_BUILD)/2_3_pins.odb \
                    $(G1125_FLOW)/damaged_pins.odb | $(G1125_RUN)/build/flow
	@mkdir -p $(G1125_LOGS) $(dir $(G1125_SPREAD))
	@failed=0; \
	$(G1125_COMPARE_PINS) $(FLOW_BUILD)/2_3_pins.odb $(G1125_SIGNED)/6_final.odb 2>&1 \
	    | tee $(G1125_LOGS)/compare_pins.log || failed=1; \
	{ ! $(G1125_COMPARE_PINS) $(FLOW_BUILD)/2_3_pins.odb $(G1125_FLOW)/damaged_pins.odb \
	      > $(G1125_LOGS)/compare_pins_damaged.log 2>&1 \
	  && grep -q "^FAIL: port m_axis_tdata\[0\] has shapes" $(G1125_LOGS)/compare_pins_damaged.log; } || failed=1; \
	DATABASE=$(G1125_SIGNED)/6_final.odb SPEF=$(G1125_SIGNED)/6_final.spef SDC=$(G1125_SDC) \
	    $(OPENROAD) scripts/check_final.tcl 2>&1 | tee $(G1125_LOGS)/check_final.log || failed=1; \
	{ ( $(G1125_OPENROAD) flow/scripts/damage_slvt.tcl ) > $(G1125_LOGS)/damage_slvt.log 2>&1 \
	  && ! DATABASE=$(G1125_FLOW)/damaged_slvt.odb SPEF=$(G1125_FINAL)/6_final.spef SDC=$(G1125_SDC) \
	       $(OPENROAD) scripts/check_final.tcl > $(G1125_LOGS)/check_final_damaged.log 2>&1 \
	  && grep -q "^FAIL: SLVT share" $(G1125_LOGS)/check_final_damaged.log; } || failed=1; \
	$(G1125_FLOORPLAN_CHECK) --chains $(G1125_SIGNED)/6_final.odb 2>&1 \
	    | tee $(G1125_LOGS)/check_floorplan_final.log || failed=1; \
	{ ( $(G1125_OPENROAD) flow/scripts/damage_chain.tcl ) > $(G1125_LOGS)/damage_chain.log 2>&1 \
	  && ! $(G1125_FLOORPLAN_CHECK) --chains $(G1125_FLOW)/damaged_chain.odb \
	       > $(G1125_LOGS)/check_floorplan_damaged_chain.log 2>&1 \
	  && grep -q "^FAIL: chain 0 starts on .*, under g_slot" $(G1125_LOGS)/check_floorplan_damaged_chain.log; } \
	    || failed=1; \
	timeout 30m $(PYTHON) tests/scan/run_scan.py --netlist $(G1125_SIGNED)/6_final.v --out $(G1125_BUILD)/scan \
	    || failed=1; \
	{ ! timeout 30m $(PYTHON) tests/scan/run_scan.py --netlist $(G1125_SIGNED)/6_final.v --out $(G1125_BUILD)/scan \
	      --damaged > $(G1125_LOGS)/scan_damaged.log 2>&1 \
	  && grep -q "SCAN FAIL" $(G1125_LOGS)/scan_damaged.log; } || failed=1; \
	$(g1125_clock_spread); \
	$(MAKE) --no-print-directory -k $(VIEWS_CHECKS) $(G1125_VIEWS_VARS) || failed=1; \
	exit $$failed
