# ==========================================================================
# compact_maps.mk
# Density and congestion pictures of the compact trials
# ==========================================================================

COMPACT_MAPS    := $(COMPACT_BUILD)/maps
COMPACT_REPORTS := $(COMPACT_FLOW)/reports
COMPACT_PICTURE := doc/images/procyon_tile_compact_trial

COMPACT_MAP_OPENROAD = cd $(COMPACT_RUN) && timeout 10m openroad -no_init -exit -threads 2
COMPACT_MAP_IMAGE    = timeout 10m klayout -zz -r scripts/map_image.py

.PHONY: compact-trial-maps

# ---------------------------------------------------------------- trial A

# Trial A's database was not kept, so its macro boxes are written here as
# they were placed by the floorplan of commit 491c24d: pairs from x 7.938 um
# at a pitch of 52.288 um, rounded up to the site, each east bank 28.728 um
# after its west bank, and the reorder macros either side of a 36 um
# network channel.
COMPACT_TRIAL_A_MACROS := \
    bank0    MY   7.938 13.008  24.658 55.008   bank1    R0  36.666 13.008  53.386 55.008 \
    bank2    MY  60.264 13.008  76.984 55.008   bank3    R0  88.992 13.008 105.712 55.008 \
    bank4    MY 112.536 13.008 129.256 55.008   bank5    R0 141.264 13.008 157.984 55.008 \
    bank6    MY 164.808 13.008 181.528 55.008   bank7    R0 193.536 13.008 210.256 55.008 \
    reorder0 MY  82.728 69.168  91.088 97.168   reorder1 R0 127.116 69.168 135.476 97.168

$(COMPACT_MAPS)/trialA_macros.place: mk/compact/compact_maps.mk
	mkdir -p $(@D)
	printf '%-10s %-3s %8.3f %8.3f %8.3f %8.3f\n' $(COMPACT_TRIAL_A_MACROS) > $@

# ---------------------------------------------------------------- trial C

# The map is drawn from the trial's own database, log and report and never
# starts a stage, so make compact-trial comes first. A database or log
# older than the stage's inputs fails here.
COMPACT_TRIAL_CURRENT = test $(1) -nt $(COMPACT_FLOW)/trial_groute.inputs \
                        || { echo "$(1) is older than the trial's inputs: make compact-trial first"; exit 1; }

$(COMPACT_REPORTS)/trial_groute.density: compact/scripts/density_map.tcl FORCE | $(COMPACT_RUN)/build/flow
	$(call COMPACT_TRIAL_CURRENT,$(COMPACT_FLOW)/trial_groute.odb)
	$(COMPACT_MAP_OPENROAD) compact/scripts/density_map.tcl 2>&1 | tee $(CURDIR)/$(COMPACT_FLOW)/logs/density_map.log
	test $@ -nt $(COMPACT_FLOW)/trial_groute.odb

# ---------------------------------------------------------------- pictures

# A and B: congestion over the floorplan. C: density with its congestion.
# The router writes no congestion report when nothing overflows and leaves
# an earlier one in place, so trial C's markers are drawn only when its
# log's final congestion report has overflow, and then only from a report
# written after the stage's inputs.
compact-trial-maps: $(COMPACT_MAPS)/trialA_macros.place $(COMPACT_REPORTS)/trial_groute.density scripts/map_image.py
	mkdir -p doc/images
	$(COMPACT_MAP_IMAGE) -rd image=$(COMPACT_PICTURE)_a.png -rd macros=$(COMPACT_MAPS)/trialA_macros.place \
	    -rd die="$(COMPACT_DIE_WIDTH) $(COMPACT_DIE_HEIGHT)" -rd congestion=$(COMPACT_REPORTS)/trialA_groute.congestion
	$(COMPACT_MAP_IMAGE) -rd image=$(COMPACT_PICTURE)_b.png -rd macros=$(COMPACT_REPORTS)/trialB_macros.place \
	    -rd die="$(COMPACT_DIE_WIDTH) $(COMPACT_DIE_HEIGHT)" -rd congestion=$(COMPACT_REPORTS)/trialB_groute.congestion
	$(call COMPACT_TRIAL_CURRENT,$(COMPACT_FLOW)/logs/trial_groute.log)
	overflow=$$(awk '/^Total / {total = $$NF} END {print total}' $(COMPACT_FLOW)/logs/trial_groute.log); \
	echo "trial C overflow: $${overflow:?no final congestion report in the log}"; \
	markers=; \
	if [ "$$overflow" != 0 ]; then \
	    $(call COMPACT_TRIAL_CURRENT,$(COMPACT_REPORTS)/trial_groute.congestion); \
	    markers="-rd congestion=$(COMPACT_REPORTS)/trial_groute.congestion"; \
	fi; \
	$(COMPACT_MAP_IMAGE) -rd image=$(COMPACT_PICTURE)_c.png -rd density=$(COMPACT_REPORTS)/trial_groute.density $$markers
