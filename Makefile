# sac macro build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
BUILD ?= build
NUM_CORES ?= 8

.PHONY: all test rtl-checks signoff-function eco1-function placed-checks placed-vt-share placed-utilization placed-scan-flush \
	early own-checks signoff routed-checks

all: test

include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/scan_flush/scan_flush.mk
include flow/views.mk
include scripts/views_check/views_check.mk
include eco/eco.mk
include tests/units/units.mk

# Run the landing checks
# The function group, the RTL checks and the flow are independent, and so are
# the checks of the placed database, so make -j runs them side by side.
test: model-test signoff-function eco1-function rtl-checks placed-checks unit-benches eco1-unit-benches

# Run the project's checks of the RTL
rtl-checks:
	$(MAKE) softmax-bound
	$(MAKE) four-state

# Run the checks of the placed database
placed-checks: early check-floorplan check-slices placed-vt-share placed-utilization placed-scan-flush

placed-vt-share: $(PLACED_ODB)
	$(MAKE) vt-share ODB=$(PLACED_ODB)

placed-utilization: $(PLACED_ODB)
	$(MAKE) utilization ODB=$(PLACED_ODB)

placed-scan-flush: $(PLACED_ODB)
	$(MAKE) scan-flush-odb ODB=$(PLACED_ODB)

# Run the function group of the sign-off command
signoff-function:
	$(SIGNOFF) run signoff/sac.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/function

# Run the function group on the patched design of ECO 1
eco1-function: eco1-source
	$(SIGNOFF) run signoff/sac_eco1.toml --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/eco1-function

# Hold the placed database's constraints and taps
early: $(PLACED_ODB)
	$(SIGNOFF) run signoff/sac.toml --early $(PLACED_ODB) -j $(NUM_CORES) --out $(BUILD)/signoff/early

# Run the project's own checks on the RTL and the placed database
own-checks: $(PLACED_ODB)
	$(MAKE) softmax-bound
	$(MAKE) four-state
	$(MAKE) vt-share ODB=$(PLACED_ODB)
	$(MAKE) utilization ODB=$(PLACED_ODB)
	$(MAKE) scan-flush-odb ODB=$(PLACED_ODB)

# Rebuild the macro to GDS and sign it off
# Release 1.0 first, then ECO 1 on its final database. The views are written
# before each run, because the sign-off run holds them to the committed ones.
# Every check runs, and the target fails if any of them failed.
signoff: $(FINAL_ODB) $(FINAL_GDS)
	$(MAKE) views
	status=0; \
	$(SIGNOFF) run signoff/sac.toml -j $(NUM_CORES) --out $(BUILD)/signoff/sac || status=1; \
	$(MAKE) routed-checks || status=1; \
	$(MAKE) eco1-signoff || status=1; \
	$(MAKE) eco1-routed-checks || status=1; \
	exit $$status

# Run the project's own checks on the routed design
routed-checks: $(FINAL_ODB)
	status=0; \
	$(MAKE) check-slices SLICE_ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) vt-share ODB=$(FINAL_ODB) || status=1; \
	$(MAKE) utilization ODB=$(FINAL_ODB) UTIL_MIN_PCT=53.5 UTIL_MAX_PCT=54.5 || status=1; \
	$(MAKE) softmax-bound || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) scan-flush NETLIST=$(SAC_RESULTS)/6_final.v || status=1; \
	exit $$status
