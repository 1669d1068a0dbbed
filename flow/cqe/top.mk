# Top level cqe: synthesis to global placement, lanes as hardened blocks

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_DIR)/../..)
TOP_WORK ?= $(TOP_PROJECT)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/cqe/base
TOP_LANE_LEF = $(or $(CQE_LANE_LEF),$(TOP_PROJECT)/views/cqe_lane.lef)
FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, and RVT is read only for the port drivers.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_PROJECT)/flow/cqe/config.mk \
  WORK_HOME=$(TOP_WORK) NUM_CORES=4 SKIP_REPORT_METRICS=1 \
  DONT_USE_CELLS="$(TOP_DONT_USE)" PROJECT_DIR=$(TOP_PROJECT)

.PHONY: top-synth top-floorplan top-gpl top-feeds top-clean

top-synth:
	@test -f $(TOP_LANE_LEF) || { echo "top: no lane abstract at $(TOP_LANE_LEF)"; exit 1; }
	$(TOP_ORFS) $(TOP_RESULTS)/1_synth.odb

top-floorplan: top-synth
	$(TOP_ORFS) $(TOP_RESULTS)/2_floorplan.odb

# Global placement, then the checks that stop a run: every endpoint
# constrained and every SDC name matched in both modes, lanes legal, and
# every supply pin on the grid.
top-gpl: top-synth
	$(TOP_ORFS) $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_PROJECT)/flow/cqe/check_placed.tcl \
	  RUN_LOG_NAME_STEM=3_3_check_func CQE_CHECK_MODE=func run
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_PROJECT)/flow/cqe/check_placed.tcl \
	  RUN_LOG_NAME_STEM=3_3_check_shift CQE_CHECK_MODE=shift run

# Feed points for the IR check, from the bump map and the grid
top-feeds: top-floorplan
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_PROJECT)/flow/cqe/feed_points.tcl \
	  RUN_LOG_NAME_STEM=2_4_feeds CQE_FEEDS_OUT=$(TOP_PROJECT)/signoff/cqe.feeds.toml run

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
