# Scan flush simulation

SHELL := /bin/bash
SCAN_FLUSH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_FLUSH_BUILD ?= $(SCAN_FLUSH_ROOT)/build/scan_flush
SCAN_FLUSH_SIMULATOR ?= verilator
NETLIST ?= $(SCAN_FLUSH_ROOT)/build/sac/results/asap7/sac/base/6_final.v
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: scan-flush scan-flush-odb scan-flush-broken

scan-flush:
	$(PYTHON) $(SCAN_FLUSH_ROOT)/scripts/scan_flush/run.py --netlist $(abspath $(NETLIST)) \
		--build $(SCAN_FLUSH_BUILD) --simulator $(SCAN_FLUSH_SIMULATOR)

# Write a database's netlist and flush it
SCAN_FLUSH_ODB_NETLIST = $(SCAN_FLUSH_BUILD)/netlist/$(basename $(notdir $(ODB))).v

scan-flush-odb:
	@test -n "$(ODB)" || { echo "scan-flush-odb needs ODB=<database>"; exit 1; }
	@mkdir -p $(SCAN_FLUSH_BUILD)/netlist
	set -o pipefail; ODB=$(abspath $(ODB)) NETLIST=$(SCAN_FLUSH_ODB_NETLIST) \
		$(OPENROAD) -threads 1 -no_init -exit $(SCAN_FLUSH_ROOT)/scripts/scan_flush/write_netlist.tcl 2>&1 \
		| tee $(SCAN_FLUSH_ODB_NETLIST:.v=.log)
	$(PYTHON) $(SCAN_FLUSH_ROOT)/scripts/scan_flush/run.py --netlist $(SCAN_FLUSH_ODB_NETLIST) \
		--build $(SCAN_FLUSH_BUILD) --simulator $(SCAN_FLUSH_SIMULATOR)

# Flush a broken copy; passes only if the flush fails
# SCAN_FLUSH_BREAK swaps two scan inputs (swap), opens one (cut) or ties one
# scan enable low (enable). The copy stays in the build folder.
SCAN_FLUSH_BREAK ?= swap
SCAN_FLUSH_SIGN_swap = scan flops on no chain
SCAN_FLUSH_SIGN_cut = stops at net
SCAN_FLUSH_SIGN_enable = FAIL chain

scan-flush-broken:
	$(PYTHON) $(SCAN_FLUSH_ROOT)/scripts/scan_flush/break_chain.py --mode $(SCAN_FLUSH_BREAK) $(abspath $(NETLIST)) \
		$(SCAN_FLUSH_BUILD)/broken/broken.v
	set -o pipefail; ! $(PYTHON) $(SCAN_FLUSH_ROOT)/scripts/scan_flush/run.py \
		--netlist $(SCAN_FLUSH_BUILD)/broken/broken.v --build $(SCAN_FLUSH_BUILD)/broken \
		--simulator $(SCAN_FLUSH_SIMULATOR) | tee $(SCAN_FLUSH_BUILD)/broken/run.log
	grep -q "$(SCAN_FLUSH_SIGN_$(SCAN_FLUSH_BREAK))" $(SCAN_FLUSH_BUILD)/broken/run.log
	@echo "scan flush failed on the broken netlist ($(SCAN_FLUSH_BREAK)), as it must"
