# Nias-CQE implementation: OpenROAD-flow-scripts stages driven per block

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build

.PHONY: all ci lane-gpl lane-synth lane-floorplan lane-place lane-figures lane-check-faults lane-clean FORCE
.PHONY: lane-detail lane-cts lane-route lane-gds lane-views lane-final lane-picture
all: lane-gpl
ci:
	scripts/ci

# Lane partition
LANE_WORK = $(CURDIR)/$(BUILD)/lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/cqe_lane/base
LANE_LOGS = $(LANE_WORK)/logs/asap7/cqe_lane/base
LANE_REPORTS = $(LANE_WORK)/reports/asap7/cqe_lane/base
LANE_STAMPS = $(LANE_WORK)/stamps

LANE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC = constraints/cqe_lane.func.sdc constraints/cqe_lane.shift.sdc
LANE_CONFIG = flow/cqe_lane/config.mk
LANE_COMMON = $(sort $(wildcard flow/common/*.tcl))

# The platform sets DONT_USE_CELLS after the design config is read, so the
# list goes on the command line. DFFHQx4 has no scan twin.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
LANE_SETTINGS = DESIGN_CONFIG=$(CURDIR)/$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(LANE_DONT_USE)' \
  VERILOG_FILES='$(abspath $(LANE_RTL))'
ORFS_LANE = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(LANE_SETTINGS)

$(LANE_STAMPS)/settings: FORCE
	@echo "$(LANE_SETTINGS)" | scripts/stamp $@ -

# Synthesis
$(LANE_STAMPS)/synth: $(LANE_STAMPS)/settings FORCE
	@scripts/stamp $@ $< $(LANE_RTL) $(LANE_SDC) $(LANE_CONFIG) flow/synth/synth.tcl

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth
	rm -f $(LANE_REPORTS)/figures.txt
	$(ORFS_LANE) do-yosys-canonicalize do-yosys do-1_synth
	scripts/check_log $(LANE_LOGS)/1_synth.log

# Floorplan: outline, scan swap, macros, taps and grid
LANE_FLOORPLAN_TCL = $(addprefix flow/cqe_lane/,floorplan.tcl macros.tcl pdn.tcl pdn_check.tcl)

$(LANE_STAMPS)/floorplan: $(LANE_RESULTS)/1_synth.odb FORCE
	@scripts/stamp $@ $(LANE_STAMPS)/settings $(LANE_RESULTS)/1_2_yosys.v $(LANE_RESULTS)/1_synth.sdc \
	  $(LANE_CONFIG) $(LANE_FLOORPLAN_TCL) $(LANE_COMMON)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_STAMPS)/floorplan
	$(ORFS_LANE) do-floorplan
	scripts/check_log $(LANE_LOGS)/2_1_floorplan.log

# Placement up to global placement, with the chains stitched on the way
LANE_PLACE_TCL = $(addprefix flow/cqe_lane/,scan_stitch.tcl pins.tcl place.tcl)

$(LANE_STAMPS)/place: $(LANE_RESULTS)/2_floorplan.odb FORCE
	@scripts/stamp $@ $(LANE_STAMPS)/settings $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc \
	  $(LANE_CONFIG) $(LANE_PLACE_TCL) $(LANE_COMMON)

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_STAMPS)/place
	$(ORFS_LANE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	scripts/check_log $(addprefix $(LANE_LOGS)/,3_1_place_gp_skip_io.log 3_2_place_iop.log 3_3_place_gp.log)

lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_3_place_gp.odb

lane-gpl: lane-place
	CQE_ODB=$(LANE_RESULTS)/3_3_place_gp.odb $(LANE_CHECK) \
	  -log $(LANE_LOGS)/check_floorplan.log scripts/check_floorplan.tcl \
	  || { tail -20 $(LANE_LOGS)/check_floorplan.log; exit 1; }
	@$(MAKE) --no-print-directory lane-figures

lane-figures:
	@echo "cqe_lane figures ($(LANE_REPORTS)/figures.txt)"
	@sed 's/^/  /' $(LANE_REPORTS)/figures.txt
	@echo "  netlist $(LANE_RESULTS)/1_2_yosys.v"
	@echo "  placed  $(LANE_RESULTS)/3_3_place_gp.odb"
	@echo "  sdc     $(LANE_SDC)"

# Each planted fault must make check_floorplan fail with its own message.
LANE_FAULTS = macro_orientation:expected.MY macro_order:below.the.one south_pin:north.edge \
  broken_chain:scan.chain open_gate:SE.off
LANE_CHECK = CQE_CONFIG=$(LANE_CONFIG) CQE_FIGURES=$(LANE_REPORTS)/figures.txt \
  openroad -no_init -no_splash -exit -threads 4

lane-check-faults: lane-place
	@mkdir -p $(LANE_WORK)/faults
	@for entry in $(LANE_FAULTS); do \
	  fault=$${entry%%:*}; says=$${entry#*:}; output=$(LANE_WORK)/faults/$$fault.odb; \
	  CQE_ODB=$(LANE_RESULTS)/3_3_place_gp.odb CQE_FAULT=$$fault CQE_OUTPUT=$$output \
	    openroad -no_init -no_splash -exit tests/flow/floorplan_faults.tcl > $(LANE_WORK)/faults/$$fault.log 2>&1 \
	    || { echo "fault $$fault: could not be planted"; exit 1; }; \
	  if CQE_ODB=$$output $(LANE_CHECK) scripts/check_floorplan.tcl > $(LANE_WORK)/faults/$$fault.check 2>&1; then \
	    echo "fault $$fault: check_floorplan passed it"; exit 1; \
	  fi; \
	  grep -E "^FAIL .*$$says" $(LANE_WORK)/faults/$$fault.check > /dev/null \
	    || { echo "fault $$fault: check_floorplan failed without saying $$says"; exit 1; }; \
	  echo "fault $$fault: caught"; \
	done

# Detailed placement to the hand-off views
# These stages read finish.mk, which includes config.mk, so that their
# settings leave the stages up to global placement alone.
LANE_FINISH_CONFIG = flow/cqe_lane/finish.mk
LANE_FINISH_SETTINGS = $(subst $(CURDIR)/$(LANE_CONFIG),$(CURDIR)/$(LANE_FINISH_CONFIG),$(LANE_SETTINGS))
ORFS_LANE_FINISH = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(LANE_FINISH_SETTINGS)
LANE_FINISH_INPUTS = $(LANE_STAMPS)/settings $(LANE_CONFIG) $(LANE_FINISH_CONFIG) \
  flow/cqe_lane/timing.tcl flow/cqe_lane/parasitics.tcl $(LANE_COMMON)

# Repair on the legal placement
$(LANE_STAMPS)/detail: $(LANE_RESULTS)/3_3_place_gp.odb FORCE
	@scripts/stamp $@ $(LANE_FINISH_INPUTS) $(LANE_RESULTS)/3_3_place_gp.odb flow/cqe_lane/place_repair.tcl

$(LANE_RESULTS)/3_place.odb: $(LANE_STAMPS)/detail
	$(ORFS_LANE_FINISH) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	scripts/check_log $(addprefix $(LANE_LOGS)/,3_4_place_resized.log 3_5_place_dp.log)

# Clock tree, with the SDC read again and repair after it
$(LANE_STAMPS)/cts: $(LANE_RESULTS)/3_place.odb FORCE
	@scripts/stamp $@ $(LANE_FINISH_INPUTS) $(LANE_RESULTS)/3_place.odb $(LANE_SDC) \
	  flow/cqe_lane/cts_pre.tcl flow/cqe_lane/cts_post.tcl

$(LANE_RESULTS)/4_cts.odb: $(LANE_STAMPS)/cts
	$(ORFS_LANE_FINISH) do-4_1_cts do-4_cts
	scripts/check_log $(LANE_LOGS)/4_1_cts.log

# Global route, detailed route and fill cells
$(LANE_STAMPS)/route: $(LANE_RESULTS)/4_cts.odb FORCE
	@scripts/stamp $@ $(LANE_FINISH_INPUTS) $(LANE_RESULTS)/4_cts.odb flow/cqe_lane/route_check.tcl

$(LANE_RESULTS)/5_route.odb: $(LANE_STAMPS)/route
	$(ORFS_LANE_FINISH) do-5_1_grt
	scripts/check_log $(LANE_LOGS)/5_1_grt.log
	$(ORFS_LANE_FINISH) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, parasitics and GDS
$(LANE_STAMPS)/gds: $(LANE_RESULTS)/5_route.odb FORCE
	@scripts/stamp $@ $(LANE_FINISH_INPUTS) $(LANE_RESULTS)/5_route.odb

$(LANE_RESULTS)/6_final.gds: $(LANE_STAMPS)/gds
	$(ORFS_LANE_FINISH) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO of the routed lane: Vt swaps and slew buffers
include flow/cqe_lane/eco.mk

# Hand-off views of the ECO's database, each timing view in a session with
# its corner alone, the three sessions side by side (their logs are
# 7_views_<corner>.log)
LANE_VIEWS = $(LANE_WORK)/views
LANE_CORNERS = slow typical fast
LANE_FINAL_RESULTS = $(LANE_ECO_RESULTS)

$(LANE_STAMPS)/views: $(LANE_FINAL_RESULTS)/6_final.gds $(LANE_ECO_REPORTS)/eco_timing.txt FORCE
	@scripts/stamp $@ $(LANE_FINISH_INPUTS) $(LANE_FINAL_RESULTS)/6_final.gds flow/cqe_lane/views.tcl

$(LANE_VIEWS)/cqe_lane.lef: $(LANE_STAMPS)/views
	mkdir -p $(LANE_VIEWS)
	pids=; for corner in $(LANE_CORNERS); do \
	  $(ORFS_LANE_FINISH) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/cqe_lane/views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner CQE_VIEW_CORNER=$$corner CQE_VIEWS_DIR=$(LANE_VIEWS) run > /dev/null & \
	  pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed -eq 0
	scripts/check_log $(foreach corner,$(LANE_CORNERS),$(LANE_ECO_LOGS)/7_views_$(corner).log)
	cp $(LANE_FINAL_RESULTS)/6_final.gds $(LANE_VIEWS)/cqe_lane.gds
	cp $(LANE_FINAL_RESULTS)/6_final.v $(LANE_VIEWS)/cqe_lane.v
	cp $(LANE_FINAL_RESULTS)/6_final.spef $(LANE_VIEWS)/cqe_lane.spef
	cp $(LANE_FINAL_RESULTS)/6_final.sdc $(LANE_VIEWS)/cqe_lane.sdc

lane-detail: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-route-gds: $(LANE_RESULTS)/6_final.gds
lane-gds: $(LANE_FINAL_RESULTS)/6_final.gds
lane-views: $(LANE_VIEWS)/cqe_lane.lef

lane-final: lane-gds lane-views
	@$(MAKE) --no-print-directory lane-figures
	@ls $(LANE_VIEWS)

# Layout picture for the documents
lane-picture: $(LANE_FINAL_RESULTS)/6_final.gds
	mkdir -p doc/figures
	klayout -zz -rd gds=$< -rd layers=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd png=doc/figures/lane.png -rd height=900 -r scripts/lane_picture.py

lane-clean:
	rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports $(LANE_WORK)/objects $(LANE_STAMPS) \
	  $(LANE_VIEWS)

FORCE:

# Top level
include flow/cqe/top.mk
include flow/handoff.mk
include flow/clocking.mk

# Sign-off
# Both levels are built to their views, then the signoff command runs on each
# level and the project's checks run on the final results. Every step runs
# even when an earlier one fails; the target fails at the end if any did.
# Steps run side by side, SIGNOFF_JOBS at a time (three: the top's signoff
# run at 8 threads and up to 20 GB beside two checks of up to 7.5 GB each).
# The top's run waits for the lane's, since its levels check reads the
# lane's results, and power_report waits for power_ratio's activity.
# SIGNOFF_RECORD=--record makes both signoff runs write their figures to
# runs/signoff.csv. Each step's log is in build/signoff/checks/.
SIGNOFF_CHECKS = $(CURDIR)/$(BUILD)/signoff/checks
SIGNOFF_JOBS ?= 3
SIGNOFF_RECORD ?=
LANE_FINAL_V = $(LANE_FINAL_RESULTS)/6_final.v
TOP_FINAL_V = $(TOP_FINAL_RESULTS)/6_final.v

SIGNOFF_STEPS = \
  signoff_lane:signoff~run~signoff/cqe_lane.toml~-j~4$(if $(SIGNOFF_RECORD),~$(SIGNOFF_RECORD)) \
  signoff_top:signoff~run~signoff/cqe.toml~-j~8$(if $(SIGNOFF_RECORD),~$(SIGNOFF_RECORD)) \
  $(PROJECT_CHECKS) \
  $(HANDOFF_STEPS)
# The hand-off views with their checks, and the clocking note's figures,
# from the same final databases.
HANDOFF_STEPS = \
  handoff:make~--no-print-directory~handoff \
  clock_figures:make~--no-print-directory~clock-figures
PROJECT_CHECKS = \
  bist_gate:scripts/bist_gate~$(TOP_FINAL_V)~$(LANE_FINAL_V)~--build~$(SIGNOFF_CHECKS)/bist_gate \
  reset_xcheck:scripts/reset_xcheck~--netlist~$(TOP_FINAL_V)~--netlist~$(LANE_FINAL_V) \
  scan_shift_lane:scripts/scan_shift~$(LANE_FINAL_V) \
  scan_shift_top:scripts/scan_shift~$(TOP_FINAL_V)~$(LANE_FINAL_V) \
  vt_share_lane:scripts/vt_share.py~$(LANE_FINAL_RESULTS)/6_final.odb \
  vt_share_top:scripts/vt_share.py~$(TOP_FINAL_RESULTS)/6_final.odb \
  outline:scripts/lane_outline.py~--lane~$(LANE_FINAL_RESULTS)/6_final.odb~--top~$(TOP_FINAL_RESULTS)/6_final.odb \
  flat_timing:scripts/flat_timing~--top-netlist~$(TOP_FINAL_V)~--top-spef~$(TOP_FINAL_RESULTS)/6_final.spef~--lane-netlist~$(LANE_FINAL_V)~--lane-spef~$(LANE_FINAL_RESULTS)/6_final.spef \
  power_ratio:python3~scripts/power_ratio.py~--top-netlist~$(TOP_FINAL_V)~--top-spef~$(TOP_FINAL_RESULTS)/6_final.spef~--lane-netlist~$(LANE_FINAL_V)~--lane-spef~$(LANE_FINAL_RESULTS)/6_final.spef \
  power_report:python3~scripts/power_report.py~--top-netlist~$(TOP_FINAL_V)~--top-spef~$(TOP_FINAL_RESULTS)/6_final.spef~--top-database~$(TOP_FINAL_RESULTS)/6_final.odb~--lane-netlist~$(LANE_FINAL_V)~--lane-spef~$(LANE_FINAL_RESULTS)/6_final.spef~--lane-database~$(LANE_FINAL_RESULTS)/6_final.odb~--activity~$(CURDIR)/$(BUILD)/power/activity


.PHONY: signoff signoff-checks project-checks
signoff: lane-final top-final
	@$(MAKE) --no-print-directory signoff-checks

# The project's own checks alone, on the final results as they stand.
# PROJECT_CHECK_NAMES picks some of them by name.
PROJECT_CHECK_NAMES ?=
project-checks:
	@for name in $(PROJECT_CHECK_NAMES); do \
	  case " $(PROJECT_CHECKS)" in *" $$name:"*) ;; *) echo "project-checks: no check named $$name"; exit 1 ;; esac; \
	done
	@$(MAKE) --no-print-directory signoff-checks SIGNOFF_STEPS="$(if $(PROJECT_CHECK_NAMES),$(foreach name,$(PROJECT_CHECK_NAMES),$(filter $(name):%,$(PROJECT_CHECKS))),$(PROJECT_CHECKS))"

# Each step writes PASS or FAIL to its .result file and never stops make;
# the tally then fails on any step that failed or wrote no result. A
# signoff run passes only with its SIGNOFF PASS line: the command also
# exits with 0 on SIGNOFF OPEN, where only rows of signoff/pending fail.
SIGNOFF_STEP_NAMES = $(foreach step,$(SIGNOFF_STEPS),$(firstword $(subst :, ,$(step))))
signoff-checks:
	@mkdir -p $(SIGNOFF_CHECKS)
	@rm -f $(foreach name,$(SIGNOFF_STEP_NAMES),$(SIGNOFF_CHECKS)/$(name).result)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) SIGNOFF_STEPS="$(SIGNOFF_STEPS)" \
	  $(addprefix signoff-step-,$(SIGNOFF_STEP_NAMES)) || true
	@failed=0; \
	for name in $(SIGNOFF_STEP_NAMES); do \
	  result=$$(cat $(SIGNOFF_CHECKS)/$$name.result 2>/dev/null); \
	  test "$$result" = PASS || { echo "not passed: $$name ($${result:-no result})"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff-checks: $$failed of $(words $(SIGNOFF_STEP_NAMES)) steps not passed"; \
	test $$failed -eq 0

signoff-step-%:
	@command=$$(echo '$(patsubst $*:%,%,$(filter $*:%,$(SIGNOFF_STEPS)))' | tr '~' ' '); \
	test -n "$$command" || { echo "signoff-checks: no step named $*"; echo FAIL > $(SIGNOFF_CHECKS)/$*.result; exit 0; }; \
	if $$command > $(SIGNOFF_CHECKS)/$*.log 2>&1 && \
	  { case $* in signoff_*) grep -q '^SIGNOFF PASS' $(SIGNOFF_CHECKS)/$*.log ;; esac; }; then \
	  echo PASS > $(SIGNOFF_CHECKS)/$*.result; echo "PASS $*"; \
	else \
	  echo FAIL > $(SIGNOFF_CHECKS)/$*.result; echo "FAIL $* (log $(SIGNOFF_CHECKS)/$*.log)"; \
	fi

signoff-step-signoff_top: $(if $(filter signoff_lane:%,$(SIGNOFF_STEPS)),signoff-step-signoff_lane)
signoff-step-power_report: $(if $(filter power_ratio:%,$(SIGNOFF_STEPS)),signoff-step-power_ratio)
