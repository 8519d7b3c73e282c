# Hand-off views

FLOW_HOME ?= /opt/orfs/flow
SAC_BUILD ?= $(CURDIR)/build/sac
SAC_RESULTS ?= $(SAC_BUILD)/results/asap7/sac/base
FINAL_ODB ?= $(SAC_RESULTS)/6_final.odb
FINAL_GDS ?= $(SAC_RESULTS)/6_final.gds
SAC_VIEWS = $(SAC_BUILD)/views
SAC_VIEW_FILES = $(addprefix $(SAC_VIEWS)/,sac.gds sac.lef sac.v sac.spef sac_slow.lib sac_fast.lib sac_func.sdc sac_shift.sdc)

# Session in the flow's environment
# The flow's settings give each corner's libraries and the extraction rules.
SAC_VIEW_SESSION = SAC_VIEWS=$(SAC_VIEWS) SAC_VIEW_ODB=$(FINAL_ODB) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(SAC_BUILD) \
	SAC_BUILD=$(SAC_BUILD) \
	PLATFORM_TCL=$(CURDIR)/flow/platform.tcl \
	NUM_CORES=4 \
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
# Build them one at a time, so that the sessions never take more than four
# threads beside a running flow.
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
SAC_MODEL_SDC = $(SAC_BUILD)/view_constraints/sac_func.sdc
SAC_MODEL_COMMON = $(SAC_BUILD)/view_constraints/sac_common.sdc
$(SAC_MODEL_SDC) $(SAC_MODEL_COMMON) &: constraints/sac_func.sdc constraints/sac_common.sdc
	@mkdir -p $(@D)
	@test "$$(grep -c '^set_driving_cell ' constraints/sac_common.sdc)" = 1 || \
	  { echo "Views: error: constraints/sac_common.sdc must set the driving cells in exactly one line"; exit 1; }
	grep -v '^set_driving_cell ' constraints/sac_common.sdc > $(SAC_MODEL_COMMON)
	@test "$$(grep -c '^source constraints/sac_common.sdc$$' constraints/sac_func.sdc)" = 1 || \
	  { echo "Views: error: constraints/sac_func.sdc must source constraints/sac_common.sdc in exactly one line"; exit 1; }
	sed 's|^source constraints/sac_common.sdc$$|source $(SAC_MODEL_COMMON)|' constraints/sac_func.sdc > $(SAC_MODEL_SDC)

# Timing models
# One session for each corner.
$(SAC_VIEWS)/sac_%.lib: $(FINAL_ODB) $(SAC_VIEWS)/sac.spef $(SAC_MODEL_SDC) $(SAC_MODEL_COMMON) /opt/signoff/sdc.tcl flow/views_timing.tcl flow/platform.tcl
	SAC_VIEW_CORNERS=$* SAC_VIEW_SDC=$(SAC_MODEL_SDC) SAC_VIEW_LIBERTY=$@ \
	$(SAC_VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$*_lib
	$(call sac_view_check,$@,related_pin)

# Constraints
# One session for each mode, with both corners loaded, so that each port
# delay counts from the register nearest the mean arrival at both.
$(SAC_VIEWS)/sac_%.sdc: $(FINAL_ODB) $(SAC_VIEWS)/sac.spef constraints/sac_%.sdc constraints/sac_common.sdc /opt/signoff/sdc.tcl flow/views_timing.tcl flow/platform.tcl
	SAC_VIEW_CORNERS="slow fast" SAC_VIEW_SDC=constraints/sac_$*.sdc SAC_VIEW_CONSTRAINTS=$@ \
	$(SAC_VIEW_SESSION) RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_$*_sdc
	$(call sac_view_check,$@,create_clock)
