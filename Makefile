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

# The speed grades start from the ECO's patched sources.
include $(sort $(wildcard mk/grade/*.mk))

# The compact tile starts from the ECO's patched sources too.
include $(sort $(wildcard mk/compact/*.mk))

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

# Release 1.0's flow, the grade's and the compact tile's run side by side,
# each with its gate checks, early sign-off and floorplan check on the
# placed database. The compact tile's bench is release 1.1's run list on a
# copy of the same sources at the same period, which eco1-lock-bench runs.
.PHONY: check-release-flow check-g1125-flow check-compact-flow
check: model-test views-test cases lock-bench eco1-model-test eco1-cases eco1-lock-bench \
       g1125-design-check g1125-design-rejects g1125-lock-bench compact-design-check compact-design-rejects \
       eco2-model-test eco2-cases eco2-g1125-design-check \
       eco2-compact-design-check mutants coverage fourstate fourstate-fault
	$(MAKE) --no-print-directory -j3 check-release-flow check-g1125-flow check-compact-flow

check-release-flow:
	$(MAKE) --no-print-directory place early floorplan-check floorplan-check-rejects

check-g1125-flow:
	$(MAKE) --no-print-directory g1125-place g1125-early g1125-floorplan-check g1125-floorplan-check-rejects

check-compact-flow:
	$(MAKE) --no-print-directory compact-place compact-early compact-floorplan-check compact-floorplan-check-rejects
