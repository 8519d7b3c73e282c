# Flow settings for sac

# Design
SAC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
SAC_BUILD ?= $(SAC_ROOT)/build/sac
SAC_RTL_DIR ?= $(SAC_ROOT)/rtl
export PLATFORM = asap7
export DESIGN_NAME = sac
export DESIGN_NICKNAME = sac
export VERILOG_FILES = $(sort $(wildcard $(SAC_RTL_DIR)/*.sv))
export SDC_FILE = $(SAC_ROOT)/constraints/sac_func.sdc
export SAC_SDC = $(SDC_FILE)
export NUM_CORES = 8
export OR_SEED = 7

# Memories
SAC_MACROS = fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(SAC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SAC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The memories have a typical view only, so the same file serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT first gives the flops and clock buffers. Synthesis leaves SLVT out
# (flow.mk), so it enters only where timing repair needs it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# Hierarchy
# Only the units of the block diagram and the wrappers keep a module of their
# own, and everything inside a unit is synthesized flat. Every module kept
# (run synth-1) gave 14,252 um2 of cells and a -528 ps start at the
# floorplan's repair; fully flat (synth-2) gave 10,798 um2 but stopped at
# -113 ps there, and its escaped names matched none of the constraints'
# patterns. Units and wrappers alone give 11,245 um2 and a -93 ps start that
# repair closes (synth-3). The names are Yosys's unique module names.
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
SAC_KEEP_UNITS = sac_input$$sac.u_input sac_lane_array$$sac.u_lanes sac_softmax$$sac.u_softmax \
	sac_layernorm$$sac.u_layernorm sac_score$$sac.u_score sac_sequencer$$sac.u_sequencer \
	sac_config$$sac.u_config sac_regport$$sac.u_regport
SAC_KEEP_WRAPPERS = sac_regfile_64x64$$sac.u_ibuf sac_ram_64x256$$sac.u_wmem sac_ram_64x256$$sac.u_bank0 \
	sac_ram_64x256$$sac.u_bank1 sac_ram_256x32$$sac.u_dmem \
	sac_reset_sync$$sac.u_core_reset_sync sac_reset_sync$$sac.u_config_reset_sync sac_reset_sync$$sac.u_reg_reset_sync \
	sac_sync$$sac.u_regport.u_ack_sync sac_sync$$sac.u_config.u_request_sync \
	sac_clock_gate$$sac.u_ibuf.u_write_clock_gate sac_clock_gate$$sac.u_ibuf.u_read_clock_gate \
	sac_clock_gate$$sac.u_wmem.u_clock_gate sac_clock_gate$$sac.u_bank0.u_clock_gate \
	sac_clock_gate$$sac.u_bank1.u_clock_gate sac_clock_gate$$sac.u_dmem.u_clock_gate \
	sac_clock_gate$$sac.u_lanes.g_gate[0].u_clock_gate sac_clock_gate$$sac.u_lanes.g_gate[1].u_clock_gate \
	sac_clock_gate$$sac.u_lanes.g_gate[2].u_clock_gate sac_clock_gate$$sac.u_lanes.g_gate[3].u_clock_gate
export SYNTH_KEEP_MODULES = $(SAC_KEEP_UNITS) $(SAC_KEEP_WRAPPERS)
export ABC_CLOCK_PERIOD_IN_PS = 891
export SYNTH_CANONICALIZE_TCL = $(SAC_ROOT)/flow/synth_canonicalize.tcl

# Floorplan
-include $(SAC_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(SAC_BUILD)/floorplan/pins.tcl
export MACRO_PLACEMENT_TCL = $(SAC_BUILD)/floorplan/macros.tcl
export POST_MACRO_PLACE_TCL = $(SAC_ROOT)/flow/check_macros.tcl
export TAPCELL_TCL = $(SAC_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(SAC_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(SAC_ROOT)/flow/power_mesh.tcl

# Placement
# The sliced registers are placed and fixed, and the scan chains stitched,
# before global placement.
export PRE_GLOBAL_PLACE_TCL = $(SAC_ROOT)/flow/global_place.tcl
export PLACE_DENSITY = 0.62

# Design repair
# Repair slews to 10% under the limit: the extracted slews of run route-2 came
# out above the estimates, and two clock-gate enables read 0.327 ns against
# the 0.32 ns limit at SS.
export SLEW_MARGIN = 10
export POST_DETAIL_PLACE_TCL = $(SAC_ROOT)/flow/post_place.tcl

# Later stages
include $(SAC_ROOT)/flow/clock_tree.mk
include $(SAC_ROOT)/flow/route.mk
