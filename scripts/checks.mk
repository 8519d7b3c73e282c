# Project checks

SHELL := /bin/bash
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
PYTHON ?= python3
OPENROAD ?= openroad
ODB ?=
SLVT_MAX_PCT ?= 32
UTIL_MIN_PCT ?= 0
UTIL_MAX_PCT ?= 54

.PHONY: softmax-bound four-state vt-share utilization

softmax-bound:
	$(PYTHON) $(CHECKS_ROOT)/scripts/softmax_bound/run.py --build $(CHECKS_BUILD)/softmax_bound

four-state:
	$(PYTHON) $(CHECKS_ROOT)/scripts/four_state/run.py --build $(CHECKS_BUILD)/four_state

vt-share:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ODB=$(ODB) SLVT_MAX_PCT=$(SLVT_MAX_PCT) \
		$(OPENROAD) -no_init -exit $(CHECKS_ROOT)/scripts/vt_share.tcl 2>&1 | tee $(CHECKS_BUILD)/vt_share.log

utilization:
	@mkdir -p $(CHECKS_BUILD)
	set -o pipefail; ODB=$(ODB) UTIL_MIN_PCT=$(UTIL_MIN_PCT) UTIL_MAX_PCT=$(UTIL_MAX_PCT) \
		$(OPENROAD) -no_init -exit $(CHECKS_ROOT)/scripts/utilization.tcl 2>&1 | tee $(CHECKS_BUILD)/utilization.log
