# cqe top from detailed placement to the hand-off views
# The stages up to global placement read config.mk alone, so that a change
# here does not rebuild them.

include $(dir $(DESIGN_CONFIG))config.mk

export CQE_SDC_FILE = $(SDC_FILE)
export CQE_TOP_TIMING_TCL = $(TOP_FLOW)/timing.tcl
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/parasitics.tcl
export SKIP_REPORT_METRICS = 1
# A setup margin of 20 ps and a hold margin of 15 ps, tried for the gap
# between global route and extracted timing (run top-route-4), sent hold
# repair after the tree into 9,049 buffers without moving its worst
# endpoint (an AXI4-Lite configuration register into the sequencer, which
# the setup margin held), until RSZ-0060 stopped it (run top-cts-21). The
# ECO round on the routed database takes that gap instead.
export HOLD_SLACK_MARGIN = 10
# Repair does not copy gates. (The AXI4-Lite clock gate copies seen in runs
# top-cts-14 to top-signoff-5 came from the tree builder itself, which
# cts_post.tcl undoes.)
export SKIP_GATE_CLONING = 1
export TNS_END_PERCENT = 20

# Clock tree
# Timing repair waits for the hook, which first reads the port budgets
# against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# Buffers every 60 um keep the slew down along the 640 um trunk.
export CTS_BUF_DISTANCE = 60
# one buffer at each tap on the lane spine (cts_post.tcl)
export CQE_SPINE_BUFFER = BUFx12f_ASAP7_75t_L

# Routing
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_check.tcl

# Final report and GDS
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export ADDITIONAL_GDS = $(CQE_LANE_GDS)

# Early drop analysis
# A lane at full load counts 30 mW: its SRAMs at their every-cycle 7.5 mW
# and about 22.5 mW of logic, from the planned 250 mW of eight lanes.
export CQE_LANE_MW = 30
