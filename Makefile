# Calicuta-TS build

.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: all
all:

include tools/tools.mk
include flow/settings.mk
include flow/stages.mk
include $(filter-out flow/settings.mk flow/stages.mk,$(sort $(wildcard flow/*.mk)))

# Tests that run on every landing
.PHONY: ci
ci:
	bash tests/ci.sh
