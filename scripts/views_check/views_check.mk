# Hand-off views read-back

SHELL := /bin/bash
VIEWS_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
VIEWS_CHECK_SCRIPTS := $(VIEWS_CHECK_ROOT)/scripts/views_check
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CHECK_THREADS ?= 2

# Views and the build they came from
VIEWS_DIR ?= $(VIEWS_CHECK_ROOT)/build/sac/views
VIEWS_FLOORPLAN ?= $(VIEWS_CHECK_ROOT)/build/sac/floorplan/floorplan.mk
VIEWS_SIGNOFF ?= $(VIEWS_CHECK_ROOT)/build/signoff/sac
VIEWS_CHECK_BUILD ?= $(VIEWS_CHECK_ROOT)/build/checks/views_check
VIEWS_LEF ?= $(VIEWS_DIR)/sac.lef

# Expectations
# The outline step is one row. Hold the timing models to
# the flat sign-off timing within 20 ps, below the setup uncertainty.
VIEWS_GRID_UM ?= 0.27
VIEWS_PIN_LAYER ?= M5
VIEWS_SUPPLY_LAYERS ?= M8 M9
VIEWS_OBS_LAYERS ?= M1 M2 M3 M4 M5 M6 M7
VIEWS_TOLERANCE_PS ?= 20
VIEWS_DIE_AREA_MAX ?= $(shell grep -A1 '^figure = "die_area_um2"' $(VIEWS_CHECK_ROOT)/signoff/sac.limits.toml | sed -n 's/^max = //p')
VIEWS_DIE_AREA = $(shell sed -n 's/^export DIE_AREA = //p' $(VIEWS_FLOORPLAN) 2>/dev/null)

VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_DRIVER_LIB_SS = $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
VIEWS_DRIVER_LIB_FF = $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
VIEWS_MODEL_SS = slow
VIEWS_MODEL_FF = fast

.PHONY: views-check views-check-lef views-check-gds views-check-lib views-check-broken

# Read every view back
# Every check runs, and the target fails if any of them failed.
views-check:
	@mkdir -p $(VIEWS_CHECK_BUILD)
	@echo "views_check: views $(VIEWS_DIR), sign-off run $(VIEWS_SIGNOFF)"
	$(PYTHON) $(VIEWS_CHECK_SCRIPTS)/ports.py --interface $(VIEWS_CHECK_ROOT)/doc/interface.rst \
		--floorplan $(VIEWS_CHECK_ROOT)/flow/floorplan.py --out $(VIEWS_CHECK_BUILD)
	status=0; failed=""; \
	$(MAKE) --no-print-directory -f $(VIEWS_CHECK_SCRIPTS)/views_check.mk views-check-lef || { status=1; failed="$$failed lef"; }; \
	$(MAKE) --no-print-directory -f $(VIEWS_CHECK_SCRIPTS)/views_check.mk views-check-gds || { status=1; failed="$$failed gds"; }; \
	for corner in SS FF; do \
	  $(MAKE) --no-print-directory -f $(VIEWS_CHECK_SCRIPTS)/views_check.mk views-check-lib VIEWS_CORNER=$$corner \
	    || { status=1; failed="$$failed lib-$$corner"; }; \
	done; \
	if [ $$status = 0 ]; then echo "views_check: PASSED, logs in $(VIEWS_CHECK_BUILD)"; \
	else echo "views_check: FAILED:$$failed, logs in $(VIEWS_CHECK_BUILD)"; fi; \
	exit $$status

# Read the abstract in OpenROAD
views-check-lef:
	set -o pipefail; VIEWS_TECH_LEF=$(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef VIEWS_LEF=$(VIEWS_LEF) \
	VIEWS_PORTS=$(VIEWS_CHECK_BUILD)/ports.tsv VIEWS_FACTS=$(VIEWS_CHECK_BUILD)/lef_facts.tsv \
	VIEWS_GRID_UM=$(VIEWS_GRID_UM) VIEWS_PIN_LAYER=$(VIEWS_PIN_LAYER) VIEWS_SUPPLY_LAYERS="$(VIEWS_SUPPLY_LAYERS)" \
	VIEWS_OBS_LAYERS="$(VIEWS_OBS_LAYERS)" VIEWS_DIE_AREA="$(VIEWS_DIE_AREA)" VIEWS_DIE_AREA_MAX=$(VIEWS_DIE_AREA_MAX) \
	$(OPENROAD) -no_init -no_splash -threads $(VIEWS_CHECK_THREADS) -exit $(VIEWS_CHECK_SCRIPTS)/lef_check.tcl 2>&1 \
		| tee $(VIEWS_CHECK_BUILD)/lef_check.log

# Read the layout in KLayout
views-check-gds:
	set -o pipefail; $(KLAYOUT_PYTHON) $(VIEWS_CHECK_SCRIPTS)/gds_check.py --gds $(VIEWS_DIR)/sac.gds \
		--lef-facts $(VIEWS_CHECK_BUILD)/lef_facts.tsv --technology $(VIEWS_PLATFORM)/KLayout/asap7.lyt 2>&1 \
		| tee $(VIEWS_CHECK_BUILD)/gds_check.log

# Time one corner's model as a black box in OpenSTA
# The netlist, parasitics and functional constraints of the views are first
# timed flat in the flow's environment, which names each corner's
# libraries. That session measures the reference registers' clock arrivals
# that the model's port budgets count from.
VIEWS_SAC_BUILD ?= $(VIEWS_CHECK_ROOT)/build/sac
VIEWS_LIB_CORNER_SS = slow
VIEWS_LIB_CORNER_FF = fast
views-check-lib:
	@test -n "$(VIEWS_CORNER)" || { echo "views_check: FAIL lib: views-check-lib needs VIEWS_CORNER=SS or FF"; exit 1; }
	set -o pipefail; $(PYTHON) $(VIEWS_CHECK_SCRIPTS)/flat_slacks.py \
		--facts $(VIEWS_SIGNOFF)/timing/func/$(VIEWS_CORNER)/sta.tsv --ports $(VIEWS_CHECK_BUILD)/ports.tsv \
		--out $(VIEWS_CHECK_BUILD)/flat_$(VIEWS_CORNER).tsv 2>&1 | tee $(VIEWS_CHECK_BUILD)/lib_$(VIEWS_CORNER).log
	VIEWS_CORNER=$(VIEWS_CORNER) VIEWS_LIB_CORNER=$(VIEWS_LIB_CORNER_$(VIEWS_CORNER)) VIEWS_DIR=$(VIEWS_DIR) \
	VIEWS_FLAT=$(VIEWS_CHECK_BUILD)/flat_$(VIEWS_CORNER).tsv VIEWS_PORTS=$(VIEWS_CHECK_BUILD)/ports.tsv \
	VIEWS_OUT=$(VIEWS_CHECK_BUILD)/flat_views_$(VIEWS_CORNER).tsv \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
		DESIGN_CONFIG=$(VIEWS_CHECK_ROOT)/flow/config.mk WORK_HOME=$(VIEWS_CHECK_BUILD)/flow \
		SAC_BUILD=$(VIEWS_SAC_BUILD) PLATFORM_TCL=$(VIEWS_CHECK_ROOT)/flow/platform.tcl \
		NUM_CORES=$(VIEWS_CHECK_THREADS) run RUN_SCRIPT=$(VIEWS_CHECK_SCRIPTS)/views_flat.tcl \
		RUN_LOG_NAME_STEM=views_flat_$(VIEWS_CORNER) >> $(VIEWS_CHECK_BUILD)/lib_$(VIEWS_CORNER).log 2>&1
	@grep "^views_check: .*flat views" $(VIEWS_CHECK_BUILD)/lib_$(VIEWS_CORNER).log
	@test -s $(VIEWS_CHECK_BUILD)/flat_views_$(VIEWS_CORNER).tsv || \
	  { echo "views_check: FAIL lib $(VIEWS_CORNER): the flat session of the views wrote no figures"; exit 1; }
	set -o pipefail; VIEWS_CORNER=$(VIEWS_CORNER) VIEWS_LIBERTY=$(VIEWS_DIR)/sac_$(VIEWS_MODEL_$(VIEWS_CORNER)).lib \
	VIEWS_DRIVER_LIBERTY=$(VIEWS_DRIVER_LIB_$(VIEWS_CORNER)) VIEWS_PORTS=$(VIEWS_CHECK_BUILD)/ports.tsv \
	VIEWS_WRAPPER=$(VIEWS_CHECK_BUILD)/sac_top.v VIEWS_FLAT=$(VIEWS_CHECK_BUILD)/flat_$(VIEWS_CORNER).tsv \
	VIEWS_FLAT_VIEWS=$(VIEWS_CHECK_BUILD)/flat_views_$(VIEWS_CORNER).tsv \
	VIEWS_RESULT=$(VIEWS_CHECK_BUILD)/lib_$(VIEWS_CORNER).tsv VIEWS_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS) \
	$(STA) -no_init -no_splash -threads $(VIEWS_CHECK_THREADS) -exit $(VIEWS_CHECK_SCRIPTS)/lib_check.tcl 2>&1 \
		| tee -a $(VIEWS_CHECK_BUILD)/lib_$(VIEWS_CORNER).log

# Read a broken abstract; passes only if the LEF check fails on it
VIEWS_BROKEN_PIN ?= obj_start
views-check-broken:
	@mkdir -p $(VIEWS_CHECK_BUILD)/broken
	$(PYTHON) $(VIEWS_CHECK_SCRIPTS)/ports.py --interface $(VIEWS_CHECK_ROOT)/doc/interface.rst \
		--floorplan $(VIEWS_CHECK_ROOT)/flow/floorplan.py --out $(VIEWS_CHECK_BUILD)/broken
	$(PYTHON) $(VIEWS_CHECK_SCRIPTS)/move_pin.py --pin $(VIEWS_BROKEN_PIN) $(VIEWS_LEF) $(VIEWS_CHECK_BUILD)/broken/sac.lef
	! $(MAKE) --no-print-directory -f $(VIEWS_CHECK_SCRIPTS)/views_check.mk views-check-lef \
		VIEWS_LEF=$(VIEWS_CHECK_BUILD)/broken/sac.lef VIEWS_CHECK_BUILD=$(VIEWS_CHECK_BUILD)/broken
	grep -q "^views_check: FAIL lef pin order: .*$(VIEWS_BROKEN_PIN)" $(VIEWS_CHECK_BUILD)/broken/lef_check.log
	@echo "views_check: the LEF check failed on the copy with $(VIEWS_BROKEN_PIN) moved, as it must"
