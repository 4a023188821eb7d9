# ==========================================================================
# Makefile
# Build, test and sign-off targets of the Procyon-CGRA tile
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON      ?= python3
SIGNOFF     ?= signoff
CONFIG      := signoff/procyon_tile.toml
THREADS     ?= 8

.PHONY: all check model lock-bench mutants
all: check

include $(sort $(wildcard mk/*.mk))

# ECOs build on the release's stages, so they come after them.
include $(sort $(wildcard mk/eco/*.mk))

# ---------------------------------------------------------------- model check
model:
	$(MAKE) -C model/loadpath model

# ---------------------------------------------------------------- sign-off subsets
lock-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(THREADS) --out build/signoff_mutants

.PHONY: coverage
coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(THREADS) --out build/signoff_coverage

# ---------------------------------------------------------------- continuous integration
check: model-test views-test cases lock-bench eco1-model-test eco1-cases eco1-lock-bench mutants coverage fourstate fourstate-fault place early floorplan-check floorplan-check-rejects
