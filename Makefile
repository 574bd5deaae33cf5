# Calicuta-TS build

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all:

include tools/tools.mk
include flow/settings.mk
include flow/stages.mk
include flow/filter.mk flow/handoff.mk flow/lane.mk flow/sampler.mk flow/verify.mk flow/eco.mk

# Tests that run on every landing
.PHONY: ci
ci:
	bash tests/ci.sh

# Whole sign-off of every level from its final layout, partitions first, then the project's own checks
SIGNOFF_LEVELS := lane filter sampler
.PHONY: signoff
signoff: final-lane final-filter final-sampler views-lane views-filter
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "Sign-off of $$level"; \
	  signoff run signoff/$$level.toml || status=1; \
	done; \
	$(MAKE) verify || status=1; \
	exit $$status
