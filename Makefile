# sac macro build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD ?= build
NUM_CORES ?= 8

.PHONY: all test signoff-function early own-checks

all: test

include model/model.mk
include flow/flow.mk
include scripts/checks.mk

# Run the landing checks
test: model-test signoff-function place early check-floorplan check-slices own-checks

# Run the function group of the sign-off command
signoff-function:
	$(SIGNOFF) run signoff/sac.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/function

# Hold the placed database's constraints and taps
early: $(PLACED_ODB)
	$(SIGNOFF) run signoff/sac.toml --early $(PLACED_ODB) -j $(NUM_CORES) --out $(BUILD)/signoff/early

# Run the project's own checks on the RTL and the placed database
own-checks: $(PLACED_ODB)
	$(MAKE) softmax-bound
	$(MAKE) four-state
	$(MAKE) vt-share ODB=$(PLACED_ODB)
	$(MAKE) utilization ODB=$(PLACED_ODB)
