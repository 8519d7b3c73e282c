# Physical ECO stage of the trigger-rate counters

ECO1_SAC = $(ECO1_BUILD)/sac
ECO1_RTL_DIR = $(ECO1_SRC)/rtl
ECO1_STAMPS = $(ECO1_SAC)/stamps
ECO1_SYNTH_RESULTS = $(ECO1_SAC)/results/asap7/sac/base
ECO1_RESULTS = $(ECO1_SAC)/results/asap7/sac/eco1
ECO1_REPORTS = $(ECO1_SAC)/reports/asap7/sac/eco1
ECO1_SYNTH = $(ECO1_SYNTH_RESULTS)/1_2_yosys.v
ECO1_CONES = $(ECO1_RESULTS)/6_0_cones.txt
ECO1_CHANGE_ODB = $(ECO1_RESULTS)/6_0_eco1.odb
ECO1_STAGE_ODB = $(ECO1_RESULTS)/6_1_fill.odb
ECO1_FINAL_ODB = $(ECO1_RESULTS)/6_final.odb
ECO1_FINAL_GDS = $(ECO1_RESULTS)/6_final.gds

# Run ORFS on the patched copy
# Synthesis takes the release's settings with the copy's RTL and build
# folder. The layout steps read the release's floorplan settings, so their
# configuration is the release's too; they write only under ECO1_SAC.
ECO1_ORFS_SYNTH = $(ORFS_SYNTH) WORK_HOME=$(ECO1_SAC) SAC_BUILD=$(ECO1_SAC) SAC_RTL_DIR=$(ECO1_RTL_DIR)
ECO1_ORFS_LAYOUT = $(ORFS_LAYOUT) WORK_HOME=$(ECO1_SAC) SAC_RTL_DIR=$(ECO1_RTL_DIR) FLOW_VARIANT=eco1

# List the Liberty of every cell and memory for the cone comparison
ECO1_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO1_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(ECO1_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64,$(ECO1_NLDM)/$(macro).lib)

.PHONY: eco1-synth eco1-cones eco1-change eco1-stage eco1-final eco1-scan-flush

eco1-synth: $(ECO1_SYNTH)
eco1-cones: $(ECO1_CONES)
eco1-change: $(ECO1_CHANGE_ODB)
eco1-stage: $(ECO1_STAGE_ODB)
eco1-final: $(ECO1_FINAL_ODB) $(ECO1_FINAL_GDS)

# Hash a stage's inputs
# As sac_stamp in flow/flow.mk: the stamp is rewritten only when the content
# of the inputs or the command line changes.
define eco1_stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sed 's|$(CURDIR)/||g' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of eco1 $(notdir $(basename $@)) changed"; fi
endef

# The release's results are read, hashed by content, and never built here:
# make signoff builds the release first. A release rebuilt to the same
# bytes reruns no ECO step.
ECO1_RELEASE_SYNTH = $(SAC_RESULTS)/1_2_yosys.v

$(ECO1_STAMPS)/synth.sha256: sac-force eco1-source
	$(call eco1_stamp,$(SAC_COMMON) flow/synth_canonicalize.tcl $(sort $(wildcard $(ECO1_RTL_DIR)/*.sv)) $(wildcard constraints/*.sdc),$(ECO1_ORFS_SYNTH))

$(ECO1_STAMPS)/cones.sha256: sac-force | $(ECO1_SYNTH)
	@test -f $(ECO1_RELEASE_SYNTH) || { echo "the release's synthesis $(ECO1_RELEASE_SYNTH) is missing"; exit 1; }
	$(call eco1_stamp,eco/flow/changed_cones.py $(ECO1_RELEASE_SYNTH) $(ECO1_SYNTH) $(ECO1_LIBERTY),cones)

$(ECO1_STAMPS)/change.sha256: sac-force | $(ECO1_CONES)
	@test -f $(FINAL_ODB) || { echo "the release's final database $(FINAL_ODB) is missing"; exit 1; }
	$(call eco1_stamp,$(SAC_COMMON) eco/flow/eco1_change.tcl $(ECO1_CONES) $(FINAL_ODB),$(ECO1_ORFS_LAYOUT))

# The routing stage's database is hashed through the change stage's stamp,
# which names every input that made it.
$(ECO1_STAMPS)/route.sha256: sac-force | $(ECO1_CHANGE_ODB)
	$(call eco1_stamp,$(SAC_COMMON) eco/flow/eco1_route.tcl $(ECO1_STAMPS)/change.sha256,$(ECO1_ORFS_LAYOUT))

$(ECO1_STAMPS)/finish.sha256: sac-force
	$(call eco1_stamp,$(SAC_COMMON) flow/route.mk,$(ECO1_ORFS_LAYOUT))

# Synthesize the patched RTL
$(ECO1_SYNTH): $(ECO1_STAMPS)/synth.sha256
	$(ECO1_ORFS_SYNTH) clean_synth
	$(ECO1_ORFS_SYNTH) do-yosys-canonicalize do-yosys

# Compare the cones
# Every register's next-state cone in the patched synthesis is compared with
# its cone in the release's; the changed and new registers' cones are
# written for the stage.
$(ECO1_CONES): $(ECO1_STAMPS)/cones.sha256
	$(PYTHON) eco/flow/changed_cones.py --old $(ECO1_RELEASE_SYNTH) --new $(ECO1_SYNTH) \
		--liberty $(ECO1_LIBERTY) --work $(ECO1_SAC)/objects/asap7/sac/eco1/cones \
		--report $(ECO1_REPORTS)/6_0_cones.rpt --patch $@ --jobs $(NUM_CORES)

# Change the release's final database
# Splice, placement, clock, scan and repair end with the incremental global
# route and the wires of the changed nets destroyed.
$(ECO1_CHANGE_ODB): $(ECO1_STAMPS)/change.sha256
	rm -f $@
	$(ECO1_ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/flow/eco1_change.tcl RUN_LOG_NAME_STEM=6_0_eco1_change \
		SAC_ECO1_START=$(FINAL_ODB) SAC_ECO1_CONES=$(ECO1_CONES)
	@test -f $@

# Route the change in detail
# The stage writes its database as the fill stage's result of the eco1
# variant, so the flow's last steps follow as in the release.
$(ECO1_STAGE_ODB): $(ECO1_STAMPS)/route.sha256
	rm -f $@
	$(ECO1_ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/eco/flow/eco1_route.tcl RUN_LOG_NAME_STEM=6_0_eco1_route
	@test -f $@

# Write the final report and GDS
$(ECO1_FINAL_ODB): $(ECO1_STAGE_ODB) $(ECO1_STAMPS)/finish.sha256
	$(ECO1_ORFS_LAYOUT) do-6_report
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc

$(ECO1_FINAL_GDS): $(ECO1_FINAL_ODB)
	$(ECO1_ORFS_LAYOUT) do-gds

# Flush the scan chains of the final netlist
eco1-scan-flush: $(ECO1_FINAL_ODB)
	$(MAKE) scan-flush NETLIST=$(ECO1_RESULTS)/6_final.v SCAN_FLUSH_BUILD=$(ECO1_BUILD)/scan_flush
