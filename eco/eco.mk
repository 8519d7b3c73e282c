# Trigger-rate counters, an ECO on release 1.0

# Patched copy of the design
# The frozen sources are copied and the patches applied in order, so the
# release stays rebuildable from rtl/, model/, tb/ and tests/ as they are.
ECO1_PATCHES = eco/trigger_counters/model.patch eco/trigger_counters/rtl.patch eco/trigger_counters/bench.patch
ECO1_BUILD = $(CURDIR)/build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_FROZEN = design.json $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.py model/*.mk tb/*.sv) \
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
