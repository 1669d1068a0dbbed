# Top level cqe: the lanes as hardened blocks, synthesis to hand-off views

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT := $(abspath $(TOP_DIR)/../..)
TOP_WORK ?= $(TOP_PROJECT)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/cqe/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/cqe/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/cqe/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_VIEWS = $(TOP_WORK)/views
FLOW_HOME ?= /opt/orfs/flow

# Lane views, as the lane's own targets write them
TOP_LANE_VIEWS ?= $(TOP_PROJECT)/build/lane/views
TOP_LANE_LEF ?= $(TOP_LANE_VIEWS)/cqe_lane.lef
TOP_LANE_GDS ?= $(TOP_LANE_VIEWS)/cqe_lane.gds
TOP_LANE_LIB_SLOW ?= $(TOP_LANE_VIEWS)/cqe_lane_slow.lib
TOP_LANE_LIB_TYPICAL ?= $(TOP_LANE_VIEWS)/cqe_lane_typical.lib
TOP_LANE_LIB_FAST ?= $(TOP_LANE_VIEWS)/cqe_lane_fast.lib
TOP_LANE_LIBS = $(TOP_LANE_LIB_SLOW) $(TOP_LANE_LIB_TYPICAL) $(TOP_LANE_LIB_FAST)

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin, and RVT is read only for the port drivers.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

TOP_RTL = $(sort $(wildcard $(TOP_PROJECT)/rtl/common/*.sv)) $(sort $(wildcard $(TOP_PROJECT)/rtl/top/*.sv))
TOP_SDC = $(TOP_PROJECT)/constraints/cqe.func.sdc $(TOP_PROJECT)/constraints/cqe.shift.sdc
TOP_CONFIG = $(TOP_PROJECT)/flow/cqe/config.mk
TOP_FINISH_CONFIG = $(TOP_PROJECT)/flow/cqe/finish.mk
TOP_FLOW_DIR = $(TOP_PROJECT)/flow/cqe
TOP_COMMON = $(sort $(wildcard $(TOP_PROJECT)/flow/common/*.tcl))

TOP_SETTINGS = WORK_HOME=$(TOP_WORK) NUM_CORES=4 DONT_USE_CELLS="$(TOP_DONT_USE)" \
  PROJECT_DIR=$(TOP_PROJECT) CQE_LANE_LEF=$(TOP_LANE_LEF) CQE_LANE_GDS=$(TOP_LANE_GDS) \
  CQE_LANE_LIB_SLOW=$(TOP_LANE_LIB_SLOW) CQE_LANE_LIB_FAST=$(TOP_LANE_LIB_FAST)
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) $(TOP_SETTINGS)
TOP_ORFS_FINISH = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_FINISH_CONFIG) $(TOP_SETTINGS)
TOP_STAMP = $(TOP_PROJECT)/scripts/stamp
TOP_CHECK_LOG = $(TOP_PROJECT)/scripts/check_log

.PHONY: top-eco-timing top-route-gds top-synth top-floorplan top-gpl top-detail top-cts top-route top-gds top-views top-final \
  top-feeds top-ir-early top-picture top-synth-early top-clean

$(TOP_STAMPS)/settings: FORCE
	@echo "$(TOP_SETTINGS)" | $(TOP_STAMP) $@ -

# Synthesis
# The lane is a black box here, so its abstract stands for its pins. A lane
# metal ECO changes only the views' timing, and the top's synthesis gave
# the same netlist to the bit with the views of lane-eco-1 and lane-eco-4.
# The placed and routed top is then judged against the new views by its
# ECO timing and sign-off, and is not built again.
$(TOP_STAMPS)/synth: $(TOP_STAMPS)/settings FORCE
	@test -f $(TOP_LANE_LEF) || { echo "top: no lane abstract at $(TOP_LANE_LEF)"; exit 1; }
	@$(TOP_STAMP) $@ $< $(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG) $(TOP_PROJECT)/flow/synth/synth.tcl \
	  $(TOP_LANE_LEF)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(TOP_CHECK_LOG) $(TOP_LOGS)/1_synth.log

# Floorplan: scan swap, outline, lanes, keep-out, pins and grid
$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_STAMPS)/settings $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $(TOP_CONFIG) \
	  $(addprefix $(TOP_FLOW_DIR)/,outline.tcl floorplan.tcl scan.tcl bumps.tcl pdn.tcl pdn_post.tcl) $(TOP_COMMON)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan
	$(TOP_CHECK_LOG) $(TOP_LOGS)/2_1_floorplan.log

# Global placement. top-gpl then runs the checks that stop CI: every
# endpoint constrained and every SDC name matched in both modes, lanes
# legal, the keep-out clear and every supply pin on the grid.
$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_STAMPS)/settings $(TOP_RESULTS)/2_floorplan.odb $(TOP_SDC) $(TOP_CONFIG) \
	  $(addprefix $(TOP_FLOW_DIR)/,scan_stitch.tcl scan_chains.tcl place.tcl check_placed.tcl) $(TOP_COMMON)

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(TOP_CHECK_LOG) $(addprefix $(TOP_LOGS)/,3_1_place_gp_skip_io.log 3_3_place_gp.log)

# Legal placement and its repair
TOP_FINISH_INPUTS = $(TOP_STAMPS)/settings $(TOP_CONFIG) $(TOP_FINISH_CONFIG) \
  $(addprefix $(TOP_FLOW_DIR)/,timing.tcl parasitics.tcl) $(TOP_COMMON)

$(TOP_STAMPS)/detail: $(TOP_RESULTS)/3_3_place_gp.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_FINISH_INPUTS) $(TOP_RESULTS)/3_3_place_gp.odb

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/detail
	$(TOP_ORFS_FINISH) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(TOP_CHECK_LOG) $(addprefix $(TOP_LOGS)/,3_4_place_resized.log 3_5_place_dp.log)

# Clock tree, with the SDC read again and repair after it
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_FINISH_INPUTS) $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(addprefix $(TOP_FLOW_DIR)/,cts_pre.tcl cts_post.tcl clock_leaves.tcl)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ORFS_FINISH) do-4_1_cts do-4_cts
	$(TOP_CHECK_LOG) $(TOP_LOGS)/4_1_cts.log

# Global route, detailed route and fill cells
# Detailed routing runs at 12 threads (about 20 GB); the other stages at 4.
TOP_ROUTE_THREADS = 12
$(TOP_STAMPS)/route: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_FINISH_INPUTS) $(TOP_RESULTS)/4_cts.odb $(addprefix $(TOP_FLOW_DIR)/,route_pre.tcl route_check.tcl)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	$(TOP_ORFS_FINISH) PRE_GLOBAL_ROUTE_TCL=$(TOP_FLOW_DIR)/route_pre.tcl do-5_1_grt
	$(TOP_CHECK_LOG) $(TOP_LOGS)/5_1_grt.log
	$(TOP_ORFS_FINISH) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database and parasitics, then the GDS merge as a stage of its own,
# so that a new lane GDS (a lane metal ECO) merges again without repeating
# the top's report and extraction
$(TOP_STAMPS)/report: $(TOP_RESULTS)/5_route.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_FINISH_INPUTS) $(TOP_RESULTS)/5_route.odb $(TOP_FLOW_DIR)/final_report.tcl

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/report
	$(TOP_ORFS_FINISH) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_STAMPS)/gds: $(TOP_RESULTS)/6_final.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_RESULTS)/6_final.odb $(wildcard $(TOP_LANE_GDS))

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/gds
	$(TOP_ORFS_FINISH) do-gds

# ECO round on the routed top
# The round is a flow variant of its own: its repair session reads the
# routed 6_final with its extraction, balances the port registers again
# (late ones move up their clock branch, early ones get delay buffers),
# buffers slow test and clock inputs, puts repeaters on long wires into cell
# inputs and repairs slew, setup and hold; its
# route session writes 6_1_fill.odb, and the flow's do-6_report and do-gds
# make the round's 6_final files from it. The fixes of the earlier rounds
# on the old top (runs top-eco-1, top-eco-2) now sit in placement and the
# clock tree.
#
# The router takes the whole top from its guides in each round: with only
# the changed nets stripped it assigned tracks to every net, and it stopped
# 25 minutes in on DRT-1231 at a pin that the ECO did not touch in both
# rounds tried so (top-eco-1, top-eco-3). Three tries of the second round
# in that way stopped on DRT-1231 at a scan pin of an untouched register
# after 2, 35 and 33 minutes, although each try had first stripped the nets
# of the cells around the pins that the earlier tries had named (top-eco-8).
# Each round therefore strips every signal net at once.
#
# A full reroute draws every wire anew, and on top-eco-7 it left two data
# inputs of deal stage 4 at 483 and 373 ps at SS, which the round's repair
# had read at their old wires. The second round, eco1b, reads the first
# round's wires as extracted, puts repeaters on the long ones into cell and
# lane inputs over its bound, and repairs slew, setup and hold again.
#
# The full reroute of eco1b then moved a long net's slew by up to 83 ps
# and left lane 1's scan_in[1] at 368.0 ps (top-eco-8), so the last round's
# repeater bound is 250 ps, 70 ps under the kit's 320 ps. eco1's wires are
# drawn again in eco1b, so it keeps 290 ps.
TOP_ECO_ROUNDS = eco1 eco1b
TOP_ECO_EDITS_eco1 = ports slew leaves
TOP_ECO_REROUTE_eco1 = all
TOP_ECO_INPUT_eco1 = $(TOP_RESULTS)
TOP_ECO_SLEW_BOUND_eco1 = 290
TOP_ECO_EDITS_eco1b = slew
TOP_ECO_REROUTE_eco1b = all
TOP_ECO_SLEW_BOUND_eco1b = 250
TOP_ECO_INPUT_eco1b = $(TOP_WORK)/results/asap7/cqe/eco1
TOP_FINAL_VARIANT = eco2
TOP_FINAL_RESULTS = $(TOP_WORK)/results/asap7/cqe/$(TOP_FINAL_VARIANT)
TOP_FINAL_LOGS = $(TOP_WORK)/logs/asap7/cqe/$(TOP_FINAL_VARIANT)
TOP_ECO_RUN = $(TOP_ORFS_FINISH) RUN_SCRIPT=$(TOP_FLOW_DIR)/eco.tcl \
  CQE_ECO_CONSTRAINTS=$(TOP_PROJECT)/constraints CQE_ECO_ROUTE_THREADS=$(TOP_ROUTE_THREADS)

define top_eco_round
$(TOP_STAMPS)/$(1): $(TOP_ECO_INPUT_$(1))/6_final.odb FORCE
	@echo "$(TOP_ECO_EDITS_$(1)) $(TOP_ECO_REROUTE_$(1)) $(TOP_ECO_SLEW_BOUND_$(1))" | $$(TOP_STAMP) $$@ - $$(TOP_FINISH_INPUTS) $(TOP_ECO_INPUT_$(1))/6_final.odb \
	  $(TOP_ECO_INPUT_$(1))/6_final.spef $$(TOP_SDC) $$(TOP_FLOW_DIR)/eco.tcl $$(TOP_FLOW_DIR)/clock_leaves.tcl

$(TOP_WORK)/results/asap7/cqe/$(1)/6_final.odb: $(TOP_STAMPS)/$(1)
	rm -f $(TOP_WORK)/results/asap7/cqe/$(1)/*
	$$(TOP_ECO_RUN) FLOW_VARIANT=$(1) RUN_LOG_NAME_STEM=5_eco_repair CQE_ECO_STEP=repair \
	  CQE_ECO_MODE=func CQE_ECO_EDITS="$(TOP_ECO_EDITS_$(1))" \
	  CQE_ECO_SLEW_BOUND=$(TOP_ECO_SLEW_BOUND_$(1)) CQE_ECO_INPUT=$(TOP_ECO_INPUT_$(1))/6_final run
	$$(TOP_CHECK_LOG) $(TOP_WORK)/logs/asap7/cqe/$(1)/5_eco_repair.log
	$$(TOP_ECO_RUN) FLOW_VARIANT=$(1) RUN_LOG_NAME_STEM=5_eco_route CQE_ECO_STEP=route \
	  CQE_ECO_REROUTE=$(TOP_ECO_REROUTE_$(1)) CQE_ECO_INPUT=$(TOP_WORK)/results/asap7/cqe/$(1)/5_eco \
	  CQE_ECO_INPUT_SDC=$(TOP_ECO_INPUT_$(1))/6_final.sdc run \
	|| { grep -q DRT-1231 $(TOP_WORK)/logs/asap7/cqe/$(1)/5_eco_route.log && \
	     $$(TOP_ECO_RUN) FLOW_VARIANT=$(1) RUN_LOG_NAME_STEM=5_eco_route CQE_ECO_STEP=route \
	       CQE_ECO_REROUTE=all CQE_ECO_INPUT=$(TOP_WORK)/results/asap7/cqe/$(1)/5_eco \
	       CQE_ECO_INPUT_SDC=$(TOP_ECO_INPUT_$(1))/6_final.sdc run; }
	cp $(TOP_ECO_INPUT_$(1))/6_final.sdc $(TOP_WORK)/results/asap7/cqe/$(1)/5_route.sdc
	$$(TOP_ORFS_FINISH) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report

$(TOP_STAMPS)/$(1)-gds: $(TOP_WORK)/results/asap7/cqe/$(1)/6_final.odb FORCE
	@$$(TOP_STAMP) $$@ $(TOP_WORK)/results/asap7/cqe/$(1)/6_final.odb $$(wildcard $$(TOP_LANE_GDS))

$(TOP_WORK)/results/asap7/cqe/$(1)/6_final.gds: $(TOP_STAMPS)/$(1)-gds
	$$(TOP_ORFS_FINISH) FLOW_VARIANT=$(1) do-gds
endef
$(foreach round,$(TOP_ECO_ROUNDS),$(eval $(call top_eco_round,$(round))))

# Vt swaps for the last hold misses
# After the reroute of eco1, one data path into the last deal stage missed
# hold at FF by 4.9 ps (run top-eco-3). The swap round changes no cell
# outline and no wire, so the flow's report extracts the same wiring again.
TOP_SWAP_INPUT = $(if $(TOP_ECO_ROUNDS),$(TOP_WORK)/results/asap7/cqe/$(lastword $(TOP_ECO_ROUNDS)),$(TOP_RESULTS))
TOP_SWAP_RESULTS = $(TOP_WORK)/results/asap7/cqe/eco2

$(TOP_STAMPS)/eco2: $(TOP_SWAP_INPUT)/6_final.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_FINISH_INPUTS) $(TOP_SWAP_INPUT)/6_final.odb $(TOP_SWAP_INPUT)/6_final.spef \
	  $(TOP_SDC) $(TOP_FLOW_DIR)/eco_swap.tcl

$(TOP_SWAP_RESULTS)/6_final.odb: $(TOP_STAMPS)/eco2
	rm -f $(TOP_SWAP_RESULTS)/*
	$(TOP_ORFS_FINISH) FLOW_VARIANT=eco2 RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_swap.tcl RUN_LOG_NAME_STEM=5_eco_swap \
	  CQE_ECO_CONSTRAINTS=$(TOP_PROJECT)/constraints CQE_ECO_INPUT=$(TOP_SWAP_INPUT)/6_final run
	$(TOP_CHECK_LOG) $(TOP_WORK)/logs/asap7/cqe/eco2/5_eco_swap.log
	cp $(TOP_SWAP_INPUT)/6_final.sdc $(TOP_SWAP_RESULTS)/5_route.sdc
	cp $(TOP_SWAP_INPUT)/6_final.sdc $(TOP_SWAP_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS_FINISH) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report

$(TOP_STAMPS)/eco2-gds: $(TOP_SWAP_RESULTS)/6_final.odb FORCE
	@$(TOP_STAMP) $@ $(TOP_SWAP_RESULTS)/6_final.odb $(wildcard $(TOP_LANE_GDS))

$(TOP_SWAP_RESULTS)/6_final.gds: $(TOP_STAMPS)/eco2-gds
	$(TOP_ORFS_FINISH) FLOW_VARIANT=eco2 do-gds

# Timing of each round's result in each mode at each corner, a session each
top-eco-timing: $(TOP_FINAL_RESULTS)/6_final.gds
	for design in base $(TOP_ECO_ROUNDS) eco2; do \
	  for mode in func shift; do for corner in slow fast; do \
	    $(TOP_ECO_RUN) FLOW_VARIANT=$(TOP_FINAL_VARIANT) RUN_LOG_NAME_STEM=8_time_$${design}_$${mode}_$${corner} \
	      CQE_ECO_STEP=time CQE_ECO_DESIGN=$(TOP_WORK)/results/asap7/cqe/$${design}/6_final \
	      CQE_ECO_LABEL=$${design} CQE_ECO_MODE=$${mode} CQE_ECO_CORNER=$${corner} run || exit 1; \
	  done; done; \
	done
	grep -h "^base \|^eco[0-9a-z]* " $(TOP_FINAL_LOGS)/8_time_*.log

# Hand-off views, each timing view in a session with its corner alone, the
# three sessions side by side
TOP_CORNERS = slow typical fast

$(TOP_STAMPS)/views: $(TOP_FINAL_RESULTS)/6_final.gds FORCE
	@$(TOP_STAMP) $@ $(TOP_FINISH_INPUTS) $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_FLOW_DIR)/views.tcl $(TOP_LANE_LIBS)

$(TOP_VIEWS)/cqe.lef: $(TOP_STAMPS)/views
	mkdir -p $(TOP_VIEWS)
	pids=; for corner in $(TOP_CORNERS); do \
	  $(TOP_ORFS_FINISH) FLOW_VARIANT=$(TOP_FINAL_VARIANT) RUN_SCRIPT=$(TOP_FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    CQE_VIEW_CORNER=$$corner CQE_VIEWS_DIR=$(TOP_VIEWS) \
	    CQE_LANE_LIB_TYPICAL=$(TOP_LANE_LIB_TYPICAL) run > /dev/null & \
	  pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed -eq 0
	$(TOP_CHECK_LOG) $(foreach corner,$(TOP_CORNERS),$(TOP_FINAL_LOGS)/7_views_$(corner).log)
	cp $(TOP_FINAL_RESULTS)/6_final.gds $(TOP_VIEWS)/cqe.gds
	cp $(TOP_FINAL_RESULTS)/6_final.v $(TOP_VIEWS)/cqe.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(TOP_VIEWS)/cqe.spef
	cp $(TOP_FINAL_RESULTS)/6_final.sdc $(TOP_VIEWS)/cqe.sdc

top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gpl: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check_func CQE_CHECK_MODE=func run
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check_shift CQE_CHECK_MODE=shift run
top-detail: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-route-gds: $(TOP_RESULTS)/6_final.gds
top-gds: $(TOP_FINAL_RESULTS)/6_final.gds
top-views: $(TOP_VIEWS)/cqe.lef

top-final: top-gds top-views
	@sed 's/^/  /' $(TOP_REPORTS)/figures.txt
	@ls $(TOP_VIEWS)

# Feed points for the IR check, from the bump map and the grid
top-feeds: top-floorplan
	$(TOP_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/feed_points.tcl \
	  RUN_LOG_NAME_STEM=2_4_feeds CQE_FEEDS_OUT=$(TOP_PROJECT)/signoff/cqe.feeds.toml run

# Static drop of the grid on the placed top, fed at the bumps, before routing
top-ir-early: top-detail
	$(TOP_ORFS_FINISH) RUN_SCRIPT=$(TOP_FLOW_DIR)/ir_early.tcl RUN_LOG_NAME_STEM=3_6_ir_early \
	  CQE_FEEDS=$(TOP_PROJECT)/signoff/cqe.feeds.toml run

# Layout picture for the documents
top-picture: $(TOP_FINAL_RESULTS)/6_final.gds
	mkdir -p $(TOP_PROJECT)/doc/figures
	klayout -zz -rd gds=$< -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=$(TOP_PROJECT)/doc/figures/cqe.png -rd height=700 -r $(TOP_PROJECT)/scripts/top_picture.py

# Synthesis with the lane as a black box, for the constraint checks in CI
# before any lane view exists. The netlist is
# build/top/early/results/asap7/cqe/base/1_2_yosys.v.
# The lane's RTL is read only for its ports, and its SRAMs' Liberty only so
# that the frontend knows them.
TOP_EARLY_WORK = $(TOP_WORK)/early
TOP_EARLY_NETLIST = $(TOP_EARLY_WORK)/results/asap7/cqe/base/1_2_yosys.v
TOP_EARLY_LIBS = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
top-synth-early:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
	  WORK_HOME=$(TOP_EARLY_WORK) NUM_CORES=4 DONT_USE_CELLS="$(TOP_DONT_USE)" PROJECT_DIR=$(TOP_PROJECT) \
	  VERILOG_FILES="$(TOP_RTL) $(sort $(wildcard $(TOP_PROJECT)/rtl/lane/*.sv))" SYNTH_BLACKBOXES=cqe_lane \
	  CQE_LANE_LEF= ADDITIONAL_LIBS="$(TOP_EARLY_LIBS)" do-yosys-canonicalize do-yosys
	@echo "top: black-box netlist $(TOP_EARLY_NETLIST)"

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_STAMPS) $(TOP_VIEWS)
