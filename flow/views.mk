# Hand-off views

FLOW_HOME ?= /opt/orfs/flow
SAC_BUILD ?= $(CURDIR)/build/sac
SAC_RESULTS ?= $(SAC_BUILD)/results/asap7/sac/base
FINAL_ODB ?= $(SAC_RESULTS)/6_final.odb
FINAL_GDS ?= $(SAC_RESULTS)/6_final.gds
SAC_VIEWS ?= $(SAC_BUILD)/views
SAC_VIEWS_WORK ?= $(SAC_BUILD)
SAC_VIEWS_THREADS ?= 4
# Run named in the views' first lines: the run of the committed views in
# views/, which a rebuild must equal.
SAC_VIEW_RUN ?= route-6
SAC_VIEW_FILES = $(addprefix $(SAC_VIEWS)/,sac.gds sac.lef sac.v sac.spef sac_slow.lib sac_fast.lib sac_func.sdc sac_shift.sdc)

# Session in the flow's environment
# The flow's settings give each corner's libraries and the extraction rules.
SAC_VIEW_SESSION = SAC_VIEWS=$(SAC_VIEWS) SAC_VIEW_ODB=$(FINAL_ODB) SAC_VIEW_RUN=$(SAC_VIEW_RUN) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(SAC_VIEWS_WORK) \
	SAC_BUILD=$(SAC_BUILD) \
	PLATFORM_TCL=$(CURDIR)/flow/platform.tcl \
	NUM_CORES=$(SAC_VIEWS_THREADS) \
	run

# Check a view
# Fail on a view that is missing, empty or without the text that marks its
# kind, and remove it so that the next run writes it again.
define sac_view_check
	@if [ -s $(1) ] $(if $(2),&& grep -q -m1 -e '$(2)' $(1)); then \
	  echo "Views: $(notdir $(1)) written, $$(stat -c %s $(1)) bytes$(if $(2), with '$(2)')"; \
	else \
	  echo "Views: error: $(1) is missing or empty$(if $(2), or without '$(2)')"; \
	  rm -f $(1); \
	  exit 1; \
	fi
endef

# Views
# Build them one at a time, so that the sessions never take more than
# SAC_VIEWS_THREADS threads beside a running flow.
.NOTPARALLEL: views
.PHONY: views
views: $(SAC_VIEW_FILES)
	@for view in $^; do \
	  if [ ! -s $$view ]; then echo "Views: error: $$view is missing or empty"; exit 1; fi; \
	  echo "Views: $$(basename $$view) $$(stat -c %s $$view) bytes"; \
	done
	@echo "Views: all written to $(SAC_VIEWS)"

# Layout
$(SAC_VIEWS)/sac.gds: $(FINAL_GDS) $(FINAL_ODB)
	@mkdir -p $(@D)
	cp $(FINAL_GDS) $@
	$(call sac_view_check,$@)

# Abstract, netlist and parasitics
$(SAC_VIEWS)/sac.lef $(SAC_VIEWS)/sac.v $(SAC_VIEWS)/sac.spef &: $(FINAL_ODB) flow/views_abstract.tcl
	@mkdir -p $(SAC_VIEWS)
	$(SAC_VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	$(call sac_view_check,$(SAC_VIEWS)/sac.lef,USE POWER)
	$(call sac_view_check,$(SAC_VIEWS)/sac.lef,USE GROUND)
	$(call sac_view_check,$(SAC_VIEWS)/sac.v,^module sac)
	$(call sac_view_check,$(SAC_VIEWS)/sac.spef,^\*D_NET)

# Constraints of the timing model
# Copy the functional SDC without its driving cells, because the timing model
# would count the clock port's driver into every arc. Stop unless the common
# file sets them in exactly one line and the functional file sources it once.
SAC_MODEL_SDC = $(SAC_VIEWS_WORK)/view_constraints/sac_func.sdc
SAC_MODEL_COMMON = $(SAC_VIEWS_WORK)/view_constraints/sac_common.sdc
$(SAC_MODEL_SDC) $(SAC_MODEL_COMMON) &: constraints/sac_func.sdc constraints/sac_common.sdc
	@mkdir -p $(@D)
	@test "$$(grep -c '^set_driving_cell ' constraints/sac_common.sdc)" = 1 || \
	  { echo "Views: error: constraints/sac_common.sdc must set the driving cells in exactly one line"; exit 1; }
	grep -v '^set_driving_cell ' constraints/sac_common.sdc > $(SAC_MODEL_COMMON)
	@test "$$(grep -c '^source constraints/sac_common.sdc$$' constraints/sac_func.sdc)" = 1 || \
	  { echo "Views: error: constraints/sac_func.sdc must source constraints/sac_common.sdc in exactly one line"; exit 1; }
	sed 's|^source constraints/sac_common.sdc$$|source $(SAC_MODEL_COMMON)|' constraints/sac_func.sdc > $(SAC_MODEL_SDC)

# Derates of the timing models
# Take the cell derates of the common constraints, for all cells and for the
# memories, early before late.
SAC_COMMON_SDC = constraints/sac_common.sdc
SAC_VIEW_DERATE = $(foreach side,early late,$(shell sed -n 's/^set_timing_derate -$(side) -cell_delay \([0-9.]*\)$$/\1/p' $(SAC_COMMON_SDC)))
SAC_VIEW_MEMORY_DERATE = $(foreach side,early late,$(shell sed -n 's/^set_timing_derate -$(side) -cell_delay \([0-9.]*\) \$$memory_cells$$/\1/p' $(SAC_COMMON_SDC)))
SAC_VIEW_MEMORY_CELLS = $(subst */,,$(shell sed -n 's/^set memory_cells \[get_lib_cells {\(.*\)}\]$$/\1/p' $(SAC_COMMON_SDC)))
SAC_VIEW_MODELS = $(SAC_VIEWS_WORK)/view_models

# Timing models
# Two sessions for each corner. The first writes the model without derates,
# because write_timing_model leaves out set_timing_derate. The second reads
# the libraries again with their delays derated and takes the setup and hold
# constraints from a second model into the first.
$(SAC_VIEWS)/sac_%.lib: $(FINAL_ODB) $(SAC_VIEWS)/sac.spef $(SAC_MODEL_SDC) $(SAC_MODEL_COMMON) /opt/signoff/sdc.tcl flow/views_timing.tcl flow/platform.tcl
	@test "$(words $(SAC_VIEW_DERATE)) $(words $(SAC_VIEW_MEMORY_DERATE))" = "2 2" -a -n "$(SAC_VIEW_MEMORY_CELLS)" || \
	  { echo "Views: error: $(SAC_COMMON_SDC) must set the early and late cell derates of all cells and of \$$memory_cells in one line each"; exit 1; }
	@mkdir -p $(SAC_VIEW_MODELS)
	SAC_VIEW_CORNERS=$* SAC_VIEW_SDC=$(SAC_MODEL_SDC) SAC_VIEW_LIBERTY=$(SAC_VIEW_MODELS)/sac_$*_nominal.lib \
	$(SAC_VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$*_lib
	$(call sac_view_check,$(SAC_VIEW_MODELS)/sac_$*_nominal.lib,related_pin)
	SAC_VIEW_CORNERS=$* SAC_VIEW_SDC=$(SAC_MODEL_SDC) SAC_VIEW_LIBERTY=$@ \
	SAC_VIEW_NOMINAL=$(SAC_VIEW_MODELS)/sac_$*_nominal.lib SAC_VIEW_DERATED_LIBS=$(SAC_VIEW_MODELS)/$* \
	SAC_VIEW_DERATE="$(SAC_VIEW_DERATE)" SAC_VIEW_MEMORY_DERATE="$(SAC_VIEW_MEMORY_DERATE)" \
	SAC_VIEW_MEMORY_CELLS="$(SAC_VIEW_MEMORY_CELLS)" \
	$(SAC_VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$*_lib_derated
	$(call sac_view_check,$@,constraints from a second model)

# Constraints
# One session for each mode, with both corners loaded, so that each port
# delay counts from the register nearest the mean arrival at both.
$(SAC_VIEWS)/sac_%.sdc: $(FINAL_ODB) $(SAC_VIEWS)/sac.spef constraints/sac_%.sdc constraints/sac_common.sdc /opt/signoff/sdc.tcl flow/views_timing.tcl flow/platform.tcl
	SAC_VIEW_CORNERS="slow fast" SAC_VIEW_SDC=constraints/sac_$*.sdc SAC_VIEW_CONSTRAINTS=$@ \
	$(SAC_VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$*_sdc
	$(call sac_view_check,$@,create_clock)
