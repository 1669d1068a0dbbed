# cqe_lane on asap7, read by OpenROAD-flow-scripts from the project Makefile

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
LANE_FLOW = $(PROJECT_DIR)/flow/cqe_lane
COMMON_FLOW = $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = cqe_lane
export DESIGN_NICKNAME = cqe_lane

# Design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/cqe_lane.func.sdc
export CQE_COMMON_FLOW = $(COMMON_FLOW)

MACROS = fakeram_256x64 fakeram7_256x32 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners
# LVT is named first, so it gives the flops, clock buffers and synthesis.
# SLVT is left to the repair steps, which take it only on failing paths.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR = /
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 1
# The flow reads the period from the SDC's text, where it is a variable.
export ABC_CLOCK_PERIOD_IN_PS = 941
export CQE_CLOCK_GATE = ICGx1_ASAP7_75t_L

# Floorplan
# floorplan.tcl solves DIE_AREA and CORE_AREA from the scanned netlist.
export CQE_UTILIZATION = 54
# Growth from the scanned netlist to routing: 11.6% in lane-gds-1 and 9.2% in
# lane-final-2, against the plan's first allowance of 15%.
export CQE_GROWTH = 1.10
export CQE_LANES = 6
export CQE_LANE_CHANNEL = 12
export CQE_TOP_BAND = 60
export CQE_DIE_RATIO = 1.6
# The stock floorplan repair works through every failing endpoint on wire
# load models, which took minutes; the worst 5% steer placement as well.
export TNS_END_PERCENT = 5
export PRE_FLOORPLAN_TCL = $(LANE_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.62
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(LANE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LANE_FLOW)/pdn_check.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PRE_IO_PLACEMENT_TCL = $(LANE_FLOW)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/place.tcl
export CQE_SCAN_CHAINS = 4
