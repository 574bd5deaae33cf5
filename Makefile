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
        flow/range.mk flow/spares.mk flow/compact_eco.mk flow/grade.mk flow/accuracy.mk flow/accuracy_check.mk

# Tests that run on every landing
.PHONY: ci
ci:
	bash tests/ci.sh

# Whole sign-off of every level from its final layout, partitions first: the closed design, the one with the
# revised lane, the compact derivative, the compact design after its metal-only change, the 1.2 GHz grade and
# its curve accuracy revision, then the project's own checks on each. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_LEVELS := lane filter sampler lane_eco sampler_eco lane_compact sampler_compact lane_compact_eco sampler_compact_eco \
                  lane_1200 filter_1200 sampler_1200 lane_1200_eco sampler_1200_eco
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff: final-lane final-filter final-sampler views-lane views-filter \
         eco-source synth-lane-eco final-lane-eco views-lane-eco final-sampler-eco \
         final-lane_compact views-lane_compact final-sampler_compact \
         eco-range-source synth-lane_compact_eco final-lane_compact_eco views-lane_compact_eco final-sampler_compact_eco \
         grade-source final-lane_1200 final-filter_1200 views-lane_1200 views-filter_1200 final-sampler_1200 \
         accuracy-source final-lane_1200_eco views-lane_1200_eco final-sampler_1200_eco
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "Sign-off of $$level"; \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) verify || status=1; \
	$(MAKE) verify-eco || status=1; \
	$(MAKE) verify-compact || status=1; \
	$(MAKE) verify-compact-eco || status=1; \
	$(MAKE) verify-1200 || status=1; \
	$(MAKE) verify-1200-eco || status=1; \
	exit $$status
