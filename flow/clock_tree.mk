# Clock tree settings

# Tree
# LVT buffers of drive 8 and 12 build the tree, estimated on M5 and routed on
# M4 to M7 (MIN_CLK_ROUTING_LAYER). The memory clock pins are taken off the
# tree while it is built and hung on their gates again afterwards.
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(SAC_ROOT)/flow/pre_cts.tcl

# Repair
# Port delays follow the tree, so the SDC is read again after it and repair
# runs there, at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SAC_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
