# cqe top on asap7, read by OpenROAD-flow-scripts from flow/cqe/top.mk

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW = $(PROJECT_DIR)/flow/cqe
COMMON_FLOW = $(PROJECT_DIR)/flow/common

export PLATFORM = asap7
export DESIGN_NAME = cqe
export DESIGN_NICKNAME = cqe

# Design
# The lanes come in as hardened blocks from their abstract and timing views,
# so the lane RTL is not read here.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/cqe.func.sdc
export CQE_FUNC_SDC = $(PROJECT_DIR)/constraints/cqe.func.sdc
export CQE_SHIFT_SDC = $(PROJECT_DIR)/constraints/cqe.shift.sdc
export CQE_COMMON_FLOW = $(COMMON_FLOW)
export CQE_TOP_FLOW = $(TOP_FLOW)

# Lane views
LANE_VIEWS ?= $(PROJECT_DIR)/build/lane/views
export CQE_LANE_LEF ?= $(LANE_VIEWS)/cqe_lane.lef
export CQE_LANE_LIB_SLOW ?= $(LANE_VIEWS)/cqe_lane_slow.lib
export CQE_LANE_LIB_FAST ?= $(LANE_VIEWS)/cqe_lane_fast.lib
export CQE_LANE_GDS ?= $(LANE_VIEWS)/cqe_lane.gds
export ADDITIONAL_LEFS = $(CQE_LANE_LEF)

# Libraries and corners
# As in the lane, LVT gives the flops and clock buffers and SLVT is left to
# repair. The RVT buffers are read only because the port drivers are
# BUFx2_ASAP7_75t_R; top.mk bars every RVT cell from use.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
PORT_DRIVER_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
PORT_DRIVER_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export ADDITIONAL_LIBS = $(CQE_LANE_LIB_SLOW) $(PORT_DRIVER_SLOW)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(CQE_LANE_LIB_SLOW) $(PORT_DRIVER_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(CQE_LANE_LIB_FAST) $(PORT_DRIVER_FAST)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_HIER_SEPARATOR = /
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 941
export CQE_CLOCK_GATE = ICGx1_ASAP7_75t_L
export CQE_SYNTH_KEEP_REGISTERS = 1

# Floorplan
# outline.tcl solves the die from the lane's abstract, floorplan.tcl places
# the lanes, the keep-out and the pins.
export CQE_LANES = 6
export CQE_LANE_CHANNEL = 12
export CQE_EDGE_MARGIN = 3.024
export CQE_DIE_RATIO = 1.6
export CQE_KEEPOUT = 40
# strip under the keep-out that placement keeps clear (rows of 0.27 um)
export CQE_KEEPOUT_SHADOW = 8.64
# The AXI4-Lite bus climbs channel 3, near the middle of the die. In
# channel 1 it met the deal and gather buses in the passage under the
# keep-out, where global routing did not converge (run top-route-1).
export CQE_AXIL_CHANNEL = 3
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan.tcl
# Rows stop 0.81 um above the lanes and the lanes' grid halo is 0.54 um. With
# both at 0.54 the first band row's lower rail (VSS) lay on the halo's edge,
# where pdngen puts no via, so the band's M5 straps began one rail higher
# and that rail reached the grid only in the channels, 12 points across the
# die: the top's worst static drop, 2.87% on VSS (top-signoff-8). The first
# row is now the one whose rails both meet the straps.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.81
export CQE_LANE_GRID_HALO_X = 1.08
export CQE_LANE_GRID_HALO_Y = 0.54

# Power grid
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_post.tcl
export CQE_BUMP_PITCH = 50
export CQE_BUMP_SIZE = 16

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement
# Routability-driven placement is off. Its estimate counts the tiles over the
# lanes, where only M7 is free, and on a trial it stayed at 34% of tiles
# overflowed through 17 rounds without converging. Congestion is judged at
# global route instead.
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/place.tcl

# Scan
# Four chains of the top's own flops, stitched by clock branch on a coarse
# placement, with a lock-up latch wherever a chain changes branch. The
# lanes' chains pass through the top on their own ports.
export CQE_SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
