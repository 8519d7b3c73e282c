# Trigger-rate counters, an ECO on release 1.0

# Patched copy of the design
# The frozen sources are copied and the patches applied in order, so the
# release stays rebuildable from rtl/, model/, tb/ and tests/ as they are.
# The specification is copied unpatched, because the model test reads its
# tables.
ECO1_PATCHES = eco/trigger_counters/model.patch eco/trigger_counters/rtl.patch eco/trigger_counters/bench.patch \
	eco/trigger_counters/units.patch
ECO1_BUILD = $(CURDIR)/build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_FROZEN = design.json doc/specification.rst $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.py model/*.mk tb/*.sv) \
	$(shell find tests -type f 2>/dev/null))

.PHONY: eco1-source eco1-model-test

eco1-source: $(ECO1_BUILD)/stamps/source.sha256
	@test -f $(ECO1_SRC)/design.json

$(ECO1_BUILD)/stamps/source.sha256: sac-force
	@mkdir -p $(dir $@)
	@sha256sum $(ECO1_FROZEN) $(ECO1_PATCHES) eco/rebase_design.py | sha256sum > $@.new
	@if cmp -s $@.new $@ && test -f $(ECO1_SRC)/design.json; then rm $@.new; else \
		echo "Patching a copy of the design into $(ECO1_SRC)"; \
		rm -rf $(ECO1_SRC); mkdir -p $(ECO1_SRC); \
		cp --parents $(ECO1_FROZEN) $(ECO1_SRC)/; \
		for patch in $(ECO1_PATCHES); do \
			echo "Applying $$patch"; \
			patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
		done; \
		python3 eco/rebase_design.py $(ECO1_SRC)/design.json build/eco1/src || exit 1; \
		mv $@.new $@; fi

# Model of the patched design
eco1-model-test: eco1-source
	cd $(ECO1_SRC) && $(PYTHON) -m unittest discover -s model -v

include eco/flow.mk

# Views of the ECO's final database
ECO1_VIEWS = $(ECO1_BUILD)/sac/views
ECO1_VIEW_RUN ?= eco1-1

.PHONY: eco1-views eco1-views-check eco1-signoff eco1-routed-checks

# Views of the ECO
# The views' own makefile runs alone, so that the release's stage rules
# never see the ECO's database. The outline is the release's, so the
# release's floorplan settings serve.
eco1-views: $(ECO1_FINAL_ODB) $(ECO1_FINAL_GDS)
	$(MAKE) --no-print-directory -f flow/views.mk views FINAL_ODB=$(ECO1_FINAL_ODB) FINAL_GDS=$(ECO1_FINAL_GDS) \
		SAC_VIEWS=$(ECO1_VIEWS) SAC_VIEWS_WORK=$(ECO1_BUILD)/sac SAC_VIEW_RUN=$(ECO1_VIEW_RUN)

eco1-views-check:
	$(MAKE) --no-print-directory views-check VIEWS_DIR=$(ECO1_VIEWS) VIEWS_SIGNOFF=$(BUILD)/signoff/sac_eco1 \
		VIEWS_CHECK_BUILD=$(ECO1_BUILD)/checks/views_check

# Sign-off run of the ECO
eco1-signoff: $(ECO1_FINAL_ODB) $(ECO1_FINAL_GDS)
	$(MAKE) eco1-views
	$(SIGNOFF) run signoff/sac_eco1.toml -j $(NUM_CORES) --out $(BUILD)/signoff/sac_eco1

# Project checks on the ECO's routed design
# The RTL checks run on the patched RTL.
eco1-routed-checks: $(ECO1_FINAL_ODB) eco1-source
	status=0; \
	$(MAKE) check-slices SLICE_ODB=$(ECO1_FINAL_ODB) || status=1; \
	$(MAKE) vt-share ODB=$(ECO1_FINAL_ODB) CHECKS_BUILD=$(ECO1_BUILD)/checks || status=1; \
	$(MAKE) utilization ODB=$(ECO1_FINAL_ODB) UTIL_MIN_PCT=53.5 UTIL_MAX_PCT=54.5 CHECKS_BUILD=$(ECO1_BUILD)/checks || status=1; \
	$(PYTHON) scripts/softmax_bound/run.py --rtl $(ECO1_SRC)/rtl --case $(ECO1_SRC)/tests/cases/workload \
		--build $(ECO1_BUILD)/checks/softmax_bound || status=1; \
	$(PYTHON) scripts/four_state/run.py --rtl $(ECO1_SRC)/rtl --case $(ECO1_SRC)/tests/cases/workload \
		--build $(ECO1_BUILD)/checks/four_state || status=1; \
	$(MAKE) scan-flush NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_FLUSH_BUILD=$(ECO1_BUILD)/scan_flush || status=1; \
	exit $$status

# Layout picture with the added cells marked
ECO1_IMAGE = $(ECO1_BUILD)/sac/eco1.png

.PHONY: eco1-image eco1-timing-compare

eco1-image: $(ECO1_FINAL_ODB)
	SAC_IMAGE_ODB=$(ECO1_FINAL_ODB) SAC_IMAGE_STATE=$(ECO1_RESULTS)/6_0_eco1_state.tcl SAC_IMAGE=$(ECO1_IMAGE) \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui eco/flow/eco1_image.tcl

# Endpoint slacks and clock arrivals of the ECO against the release
# Both sign-off runs must have run their timing group.
eco1-timing-compare:
	$(PYTHON) eco/flow/compare_timing.py --before $(BUILD)/signoff/sac/timing --after $(BUILD)/signoff/sac_eco1/timing \
		--new-prefix u_config/ --new-prefix u_regport/ > $(ECO1_BUILD)/sac/timing_compare.txt; \
		status=$$?; cat $(ECO1_BUILD)/sac/timing_compare.txt; exit $$status

# Exceptions of the ECO's frozen table
# Written from the change stage's database and compared with the committed
# file, which the sign-off configuration includes.
.PHONY: eco1-frozen-except
ECO1_EXCEPT = signoff/sac_eco1_except.toml
eco1-frozen-except: $(ECO1_CHANGE_ODB)
	SAC_EXCEPT_ODB=$(ECO1_CHANGE_ODB) SAC_EXCEPT_STATE=$(ECO1_RESULTS)/6_0_eco1_state.tcl \
		SAC_EXCEPT_TOML=$(ECO1_SAC)/frozen_except.toml openroad -no_init -no_splash -exit eco/flow/frozen_except.tcl
	@if cmp -s $(ECO1_SAC)/frozen_except.toml $(ECO1_EXCEPT); then echo "Frozen exceptions: $(ECO1_EXCEPT) is up to date"; \
	else diff $(ECO1_EXCEPT) $(ECO1_SAC)/frozen_except.toml | head -20; \
		echo "Frozen exceptions: error: $(ECO1_EXCEPT) differs from $(ECO1_SAC)/frozen_except.toml"; exit 1; fi
