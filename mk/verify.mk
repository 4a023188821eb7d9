# ==========================================================================
# verify.mk
# Model tests, vectors, testbench and four-state check
# ==========================================================================

PYTHON         ?= python3
VERILATOR      ?= verilator
IVERILOG       ?= iverilog
YOSYS          ?= yosys

CASES_DIR      := tests/cases
CASES_CHECK    := build/verify/cases
BENCH_DIR      := build/bench
BENCH_BIN      := $(BENCH_DIR)/obj/procyon_tile_tb
BENCH_TIMEOUT  := 120

design_field    = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL_FILES       = $(call design_field,*d["files"])
BENCH_FILES     = $(call design_field,*d["bench"]["files"])
BENCH_RUNS      = $(call design_field,*("@".join(a.split()) for a in d["bench"]["plusargs"]))
PERIOD_NS       = $(call design_field,d["clocks"][0]["period_ns"])
MACRO_MODELS   := $(sort $(wildcard rtl/models/*.v))

.PHONY: model-test cases bench fourstate fourstate-fault

# --------------------------------------------------------------------------
# Reference model
# --------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

cases:
	rm -rf $(CASES_CHECK)
	$(PYTHON) model/gen_cases.py --out $(CASES_CHECK)
	diff -r -q $(CASES_DIR) $(CASES_CHECK)

# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

# The clock gate cell has no RTL of its own, so a behavioural model stands in.
$(BENCH_BIN): design.json rtl/files.f $(wildcard rtl/*.sv rtl/models/*.v tb/*.sv)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module procyon_tile_tb \
	  -Mdir $(BENCH_DIR)/obj -o procyon_tile_tb \
	  $(RTL_FILES) $(MACRO_MODELS) tb/asap7_icg.sv $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/build.log; exit 1)

bench: $(BENCH_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr '@' ' '); \
	  log=$(BENCH_DIR)/$$(echo $$run | tr -d '+' | tr '@=' '_-').log; \
	  start=$$(date +%s.%N); \
	  code=0; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BIN) $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 || code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $$log | tail -1 || true); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS  %-28s %6.2f s  %s\n' "$$args" $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf 'FAIL  %-28s %6.2f s  %s\n' "$$args" $$seconds "$$log"; \
	    grep -m 3 'BENCH FAIL' $$log || true; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# --------------------------------------------------------------------------
# Four-state check
# --------------------------------------------------------------------------

# The check reads release 1.0's sources with ECO 2, which are signed off.
FOURSTATE_DESIGN := build/eco2/src/base/design.json

fourstate: $(FOURSTATE_DESIGN)
	$(PYTHON) tests/fourstate/run_fourstate.py --design $(FOURSTATE_DESIGN)

# The deliberate fault must make the check fail.
fourstate-fault: $(FOURSTATE_DESIGN)
	mkdir -p build/fourstate
	! $(PYTHON) tests/fourstate/run_fourstate.py --design $(FOURSTATE_DESIGN) --fault tests/faults/fourstate_no_reset.patch \
	    > build/fourstate/fault.log 2>&1
	grep -q "FOURSTATE FAIL" build/fourstate/fault.log
