# Calicuta-TS build

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all:

include tools/tools.mk
include flow/settings.mk
include flow/stages.mk
include flow/filter.mk flow/handoff.mk flow/lane.mk flow/sampler.mk flow/verify.mk flow/eco.mk flow/compact.mk \
        flow/range.mk flow/spares.mk flow/compact_eco.mk flow/grade.mk flow/accuracy.mk flow/accuracy_check.mk \
        flow/sync.mk flow/register_timing.mk flow/resolution.mk

# Tests that run on every landing
.PHONY: ci
ci:
	bash tests/ci.sh

# Whole sign-off of every level from its final layout: the closed design, the one with the revised lane, the
# compact derivative, the compact design after its metal-only change, the 1.2 GHz grade, its curve accuracy
# revision and the revision with the lengthened request synchronizer, then the project's own checks on each.
# Levels run side by side as make's job count allows, each top after the sign-off of the lane that it reads.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, which the runs then take in turn.
SIGNOFF_LEVELS := lane filter sampler lane_eco sampler_eco lane_compact sampler_compact lane_compact_eco sampler_compact_eco \
                  lane_1200 filter_1200 sampler_1200 lane_1200_eco sampler_1200_eco sampler_1200_sync
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_BUILT := final-lane final-filter final-sampler views-lane views-filter \
         eco-source synth-lane-eco final-lane-eco views-lane-eco final-sampler-eco \
         final-lane_compact views-lane_compact final-sampler_compact \
         eco-range-source synth-lane_compact_eco final-lane_compact_eco views-lane_compact_eco final-sampler_compact_eco \
         grade-source final-lane_1200 final-filter_1200 views-lane_1200 views-filter_1200 final-sampler_1200 \
         accuracy-source final-lane_1200_eco views-lane_1200_eco final-sampler_1200_eco \
         sync-source final-sampler_1200_sync
signoff_lane_of_sampler := lane
signoff_lane_of_sampler_eco := lane_eco
signoff_lane_of_sampler_compact := lane_compact
signoff_lane_of_sampler_compact_eco := lane_compact_eco
signoff_lane_of_sampler_1200 := lane_1200
signoff_lane_of_sampler_1200_eco := lane_1200_eco
signoff_lane_of_sampler_1200_sync := lane_1200_eco
signoff_serial = $(if $(filter --record,$(SIGNOFF_FLAGS)),flock $(SIGNOFF_LOGS)/record.lock)

.PHONY: signoff $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
$(addprefix signoff-level-,$(SIGNOFF_LEVELS)): signoff-level-%: $(SIGNOFF_BUILT)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "Sign-off of $* started"
	@status=0; $(signoff_serial) signoff run signoff/$*.toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/$*.log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_LOGS)/$*.status; echo "Sign-off of $*: $$(tail -n 1 $(SIGNOFF_LOGS)/$*.log)"
$(foreach top,$(filter sampler%,$(SIGNOFF_LEVELS)),$(eval signoff-level-$(top): signoff-level-$(signoff_lane_of_$(top))))

signoff: $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "Sign-off of $$level"; \
	  cat $(SIGNOFF_LOGS)/$$level.log; \
	  test "$$(cat $(SIGNOFF_LOGS)/$$level.status)" = 0 || status=1; \
	done; \
	$(MAKE) verify || status=1; \
	$(MAKE) verify-eco || status=1; \
	$(MAKE) verify-compact || status=1; \
	$(MAKE) verify-compact-eco || status=1; \
	$(MAKE) verify-1200 || status=1; \
	$(MAKE) verify-1200-eco || status=1; \
	$(MAKE) verify-1200-sync || status=1; \
	exit $$status
