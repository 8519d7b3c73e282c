# Physical flow

FLOW_HOME ?= /opt/orfs/flow
SAC_BUILD ?= $(CURDIR)/build/sac
SAC_RTL_DIR ?= $(CURDIR)/rtl
SAC_RESULTS = $(SAC_BUILD)/results/asap7/sac/base
# CI gives 0 to leave out the setup repair after placement.
SAC_PLACE_REPAIR ?= 1
# CI gives 0 to leave out the timing and routability passes of global
# placement.
SAC_PLACE_PASSES ?= 1
SAC_REPORTS = $(SAC_BUILD)/reports/asap7/sac/base
SAC_STAMPS = $(SAC_BUILD)/stamps
PLACED_ODB = $(SAC_RESULTS)/3_place.odb
CTS_ODB = $(SAC_RESULTS)/4_cts.odb
GRT_ODB = $(SAC_RESULTS)/5_1_grt.odb
DETAIL_ODB = $(SAC_RESULTS)/5_3_fillcell.odb
ROUTED_ODB = $(SAC_RESULTS)/5_route.odb
FINAL_ODB = $(SAC_RESULTS)/6_final.odb
FINAL_GDS = $(SAC_RESULTS)/6_final.gds

# ORFS invocation
# DONT_USE_CELLS and PLATFORM_TCL go on the command line, because the
# platform's config.mk overwrites them. Synthesis keeps to DFFHQN flops, which
# are swapped for scan flops after the floorplan, and maps to LVT and RVT
# only, so that SLVT comes from timing repair on critical paths alone.
SAC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*
# The flow's goals run one at a time even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(SAC_BUILD) \
	SAC_BUILD=$(SAC_BUILD) \
	SAC_RTL_DIR=$(SAC_RTL_DIR) \
	PLATFORM_TCL=$(CURDIR)/flow/platform.tcl
ORFS_SYNTH = $(ORFS) "DONT_USE_CELLS=$(SAC_DONT_USE) SDF* ICG* *_ASAP7_75t_SL"
ORFS_LAYOUT = $(ORFS) "DONT_USE_CELLS=$(SAC_DONT_USE)" SAC_PLACE_REPAIR=$(SAC_PLACE_REPAIR)$(if $(filter 0,$(SAC_PLACE_PASSES)), GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0)

# Stage inputs
SAC_RTL = $(sort $(wildcard $(SAC_RTL_DIR)/*.sv))
SAC_COMMON = flow/config.mk flow/platform.tcl
SAC_SYNTH_INPUTS = $(SAC_COMMON) flow/synth_canonicalize.tcl $(SAC_RTL) $(wildcard constraints/*.sdc)
SAC_FLOORPLAN_INPUTS = $(SAC_COMMON) flow/floorplan.py flow/scan_swap.tcl flow/check_macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/power_mesh.tcl flow/check_grid.tcl
SAC_PLACE_INPUTS = $(SAC_COMMON) flow/post_place.tcl flow/check_grid.tcl flow/global_place.tcl flow/slices.tcl \
	flow/slice_bands.tcl flow/scan_stitch.tcl
SAC_CTS_INPUTS = $(SAC_COMMON) flow/clock_tree.mk flow/pre_cts.tcl flow/post_cts.tcl $(wildcard constraints/*.sdc)
SAC_ROUTE_INPUTS = $(SAC_COMMON) flow/route.mk
SAC_MACRO_LEFS = $(foreach macro,fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Hash a stage's inputs
# Rewrite the stamp only when the hash of the inputs' content and of the tool
# command line changes, so a fresh checkout with new file dates reruns nothing.
# Paths count from the checkout, wherever it lies.
define sac_stamp
	@mkdir -p $(SAC_STAMPS)
	@{ echo '$(2)'; sha256sum $(1); } | sed 's|$(CURDIR)/||g' | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: synth floorplan place cts grt detail route final check-floorplan place-image check-slices slices-image

synth: $(SAC_RESULTS)/1_synth.odb
floorplan: $(SAC_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
detail: $(DETAIL_ODB)
route: $(ROUTED_ODB)
final: $(FINAL_ODB) $(FINAL_GDS)

$(SAC_STAMPS)/synth.sha256: sac-force
	$(call sac_stamp,$(SAC_SYNTH_INPUTS),$(ORFS_SYNTH))

$(SAC_STAMPS)/floorplan.sha256: sac-force
	$(call sac_stamp,$(SAC_FLOORPLAN_INPUTS),$(ORFS_LAYOUT))

$(SAC_STAMPS)/place.sha256: sac-force
	$(call sac_stamp,$(SAC_PLACE_INPUTS),$(ORFS_LAYOUT))

$(SAC_STAMPS)/cts.sha256: sac-force
	$(call sac_stamp,$(SAC_CTS_INPUTS),$(ORFS_LAYOUT))

$(SAC_STAMPS)/route.sha256: sac-force
	$(call sac_stamp,$(SAC_ROUTE_INPUTS),$(ORFS_LAYOUT))

$(SAC_STAMPS)/eco.sha256: sac-force
	$(call sac_stamp,flow/eco.tcl flow/eco_swap.tcl,$(ORFS_LAYOUT))

sac-force:

# Synthesis
$(SAC_RESULTS)/1_synth.odb: $(SAC_STAMPS)/synth.sha256
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan
# The outline comes from the synthesized area. Flops are swapped for scan
# flops between the floorplan and the macro placement.
$(SAC_RESULTS)/2_floorplan.odb: $(SAC_STAMPS)/floorplan.sha256 $(SAC_RESULTS)/1_synth.odb
	python3 flow/floorplan.py --stat $(SAC_REPORTS)/synth_stat.txt --lef $(SAC_MACRO_LEFS) --out $(SAC_BUILD)/floorplan
	$(ORFS_LAYOUT) do-2_1_floorplan
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=2_1_scan_swap
	$(ORFS_LAYOUT) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement
$(PLACED_ODB): $(SAC_STAMPS)/place.sha256 $(SAC_RESULTS)/2_floorplan.odb
	$(ORFS_LAYOUT) do-place

# Clock tree
$(CTS_ODB): $(SAC_STAMPS)/cts.sha256 $(PLACED_ODB)
	$(ORFS_LAYOUT) do-cts

# Global route
$(GRT_ODB): $(SAC_STAMPS)/route.sha256 $(CTS_ODB)
	$(ORFS_LAYOUT) do-5_1_grt

# Detailed route and fill cells
$(DETAIL_ODB): $(GRT_ODB)
	$(ORFS_LAYOUT) do-5_2_route do-5_3_fillcell

# Change on the routed database
# flow/eco.tcl repairs the setup and hold misses and the routing violations
# that detailed routing left, and writes the database unchanged when there
# are none. Its result is the routed database that the last stage reads.
$(ROUTED_ODB): $(DETAIL_ODB) $(SAC_STAMPS)/eco.sha256
	$(ORFS_LAYOUT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	cp $(SAC_RESULTS)/5_4_eco.odb $@
	$(ORFS_LAYOUT) do-5_route.sdc

# Metal fill, final report and GDS
$(FINAL_ODB): $(ROUTED_ODB)
	$(ORFS_LAYOUT) do-finish

$(FINAL_GDS): $(FINAL_ODB)
	$(ORFS_LAYOUT) do-gds

# Floorplan and scan targets
CHECK_FLOORPLAN_ARGS ?=
check-floorplan: $(PLACED_ODB)
	python3 scripts/check_floorplan.py --odb $(PLACED_ODB) --floorplan $(SAC_BUILD)/floorplan/floorplan.mk $(CHECK_FLOORPLAN_ARGS)

# Layout picture
place-image: $(SAC_BUILD)/place.png
$(SAC_BUILD)/place.png: $(PLACED_ODB) flow/save_image.tcl
	SAC_IMAGE_ODB=$(PLACED_ODB) SAC_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/save_image.tcl

# Slice check
# Give SLICE_ODB to check another database, such as the routed one.
SLICE_ODB ?= $(PLACED_ODB)
check-slices: $(SLICE_ODB)
	SLICE_ODB=$(SLICE_ODB) openroad -no_init -no_splash -exit scripts/check_slices.tcl

# Layout picture of any database
# make image ODB=<database> IMAGE=<png>
.PHONY: image
image:
	@test -n "$(ODB)" -a -n "$(IMAGE)" || { echo "image needs ODB=<database> IMAGE=<png>"; exit 1; }
	@mkdir -p $(dir $(IMAGE))
	SAC_IMAGE_ODB=$(abspath $(ODB)) SAC_IMAGE=$(abspath $(IMAGE)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/save_image.tcl

# Slice picture
slices-image: $(SAC_BUILD)/slices.png
$(SAC_BUILD)/slices.png: $(PLACED_ODB) flow/slices_image.tcl flow/slice_bands.tcl
	SAC_IMAGE_ODB=$(PLACED_ODB) SAC_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/slices_image.tcl

# Bump feed points of the sign-off configuration
# The [power] sources in signoff/sac.toml are copied from this file.
.PHONY: bump-sources
bump-sources: $(SAC_RESULTS)/2_floorplan.odb
	BUMP_ODB=$(SAC_RESULTS)/2_floorplan.odb BUMP_TOML=$(SAC_BUILD)/floorplan/bump_sources.toml \
		openroad -no_init -no_splash -exit scripts/bump_sources.tcl
	cat $(SAC_BUILD)/floorplan/bump_sources.toml

# Layout picture with wires and the supply grid
# make wires-image ODB=<database> IMAGE=<png>
.PHONY: wires-image
wires-image:
	@test -n "$(ODB)" -a -n "$(IMAGE)" || { echo "wires-image needs ODB=<database> IMAGE=<png>"; exit 1; }
	SAC_IMAGE_ODB=$(abspath $(ODB)) SAC_IMAGE=$(abspath $(IMAGE)) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/save_wires_image.tcl
