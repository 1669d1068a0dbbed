# cqe_lane from detailed placement to the hand-off views
# The stages up to global placement read config.mk alone, so that a change
# here does not rebuild them.

include $(dir $(DESIGN_CONFIG))config.mk

export CQE_SDC_FILE = $(SDC_FILE)
export CQE_LANE_TIMING_TCL = $(LANE_FLOW)/timing.tcl
export LAYER_PARASITICS_FILE = $(LANE_FLOW)/parasitics.tcl
export SKIP_REPORT_METRICS = 1
# Hold inside the lane reads a few ps worse in the top's flat timing than
# alone, so the lane keeps 10 ps.
export HOLD_SLACK_MARGIN = 10

# Placement repair
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/place_repair.tcl

# Clock tree
# Timing repair waits for the hook, which first reads the port budgets
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LANE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(LANE_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# Buffers every 60 um keep the slew of the trunk down along the 336 um lane.
export CTS_BUF_DISTANCE = 60
export CQE_SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L
export TNS_END_PERCENT = 20

# Routing
export POST_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/route_check.tcl
