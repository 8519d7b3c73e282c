# Unit benches

SHELL := /bin/bash
PYTHON ?= python3
UNITS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNITS_BUILD ?= $(UNITS_ROOT)/build/units
ECO1_UNITS_BUILD ?= $(UNITS_ROOT)/build/eco1/units

.PHONY: unit-benches eco1-unit-benches

# Run the arithmetic and register port runners of one source tree
# A runner passes only with exit status 0 and a log that closes with PASS. A
# log that cannot be read has no closing line, so it fails the same way.
# Arguments: the tree's unit bench folder, its RTL folder, the build folder.
define run_unit_benches
	@mkdir -p $(3)
	@start=$$SECONDS; status=0; set -o pipefail; \
	echo "Running the unit benches of $(2)"; \
	$(PYTHON) $(1)/run_units.py --rtl $(2) --work $(3)/arithmetic 2>&1 | tee $(3)/arithmetic.log || status=1; \
	$(PYTHON) $(1)/run_regport.py --rtl $(2) --build $(3)/regport 2>&1 | tee $(3)/regport.log || status=1; \
	for log in $(3)/arithmetic.log $(3)/regport.log; do \
		if [ "$$(tail -n 1 $$log)" != PASS ]; then echo "FAIL: $$log does not close with PASS"; status=1; fi; \
	done; \
	echo "Unit benches of $(2): $$([ $$status = 0 ] && echo PASS || echo FAIL) in $$((SECONDS - start)) s"; \
	exit $$status
endef

# Run the release's unit benches
unit-benches:
	$(call run_unit_benches,$(UNITS_ROOT)/tests/units,$(UNITS_ROOT)/rtl,$(UNITS_BUILD))

# Run the unit benches of the patched copy of ECO 1
eco1-unit-benches: eco1-source
	$(call run_unit_benches,$(ECO1_SRC)/tests/units,$(ECO1_SRC)/rtl,$(ECO1_UNITS_BUILD))
