# Hand-off views of the lane and the top, checked and listed in a manifest

.PHONY: handoff handoff-views handoff-sdc handoff-faults

HANDOFF_DIR ?= $(CURDIR)/$(BUILD)/handoff
HANDOFF_LANE = $(HANDOFF_DIR)/cqe_lane
HANDOFF_TOP = $(HANDOFF_DIR)/cqe
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_MODES = func shift

# Views that the level rules write
handoff-views: $(LANE_VIEWS)/cqe_lane.lef $(TOP_VIEWS)/cqe.lef
	rm -rf $(HANDOFF_LANE) $(HANDOFF_TOP) $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(HANDOFF_LANE) $(HANDOFF_TOP)
	cp -p $(addprefix $(LANE_VIEWS)/cqe_lane,.gds .lef .v .spef $(foreach corner,$(LANE_CORNERS),_$(corner).lib)) \
	  $(HANDOFF_LANE)
	cp -p $(addprefix $(TOP_VIEWS)/cqe,.gds .lef .v .spef $(foreach corner,$(TOP_CORNERS),_$(corner).lib)) \
	  $(HANDOFF_TOP)

# Constraints of each mode, written on the final databases
# These sessions run under the hand-off's own work folder, so that they
# leave the level builds alone.
HANDOFF_SESSION = WORK_HOME=$(HANDOFF_WORK) NUM_CORES=1 FLOW_VARIANT=handoff \
  RUN_SCRIPT=$(CURDIR)/scripts/mode_sdc.tcl
HANDOFF_LOGS = $(foreach level,cqe_lane cqe,$(foreach mode,$(HANDOFF_MODES), \
  $(HANDOFF_WORK)/logs/asap7/$(level)/handoff/sdc_$(mode).log))

handoff-sdc: handoff-views
	for mode in $(HANDOFF_MODES); do \
	  $(ORFS_LANE_FINISH) $(HANDOFF_SESSION) RUN_LOG_NAME_STEM=sdc_$$mode CQE_HANDOFF_MODE=$$mode \
	    CQE_HANDOFF_DESIGN=$(LANE_FINAL_RESULTS)/6_final CQE_HANDOFF_SDC=$(CURDIR)/constraints/cqe_lane.$$mode.sdc \
	    CQE_HANDOFF_OUTPUT=$(HANDOFF_LANE)/cqe_lane.$$mode.sdc run || exit 1; \
	  $(TOP_ORFS_FINISH) $(HANDOFF_SESSION) RUN_LOG_NAME_STEM=sdc_$$mode CQE_HANDOFF_MODE=$$mode \
	    CQE_HANDOFF_DESIGN=$(TOP_FINAL_RESULTS)/6_final CQE_HANDOFF_SDC=$(CURDIR)/constraints/cqe.$$mode.sdc \
	    CQE_HANDOFF_OUTPUT=$(HANDOFF_TOP)/cqe.$$mode.sdc run || exit 1; \
	done
	scripts/check_log $(HANDOFF_LOGS)

# Every view checked against its source, and the manifest
HANDOFF_CHECK = python3 scripts/handoff_manifest.py --pin-map doc/cqe_pins.inc

handoff: handoff-sdc
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) --lane-results $(LANE_FINAL_RESULTS) \
	  --top-results $(TOP_FINAL_RESULTS) --platform $(FLOW_HOME)/platforms/asap7
	@cat $(HANDOFF_DIR)/manifest.txt

# Each planted fault must make the manifest check fail with its own message.
# The copies are hard links, so tests/cases/handoff/plant replaces a file
# rather than write into it.
HANDOFF_FAULTS = missing_view:no.such.file empty_view:is.empty changed_copy:differs.from.its.source \
  old_view:is.older.than wrong_macro:has.no.MACRO.cqe swapped_modes:defines.clocks \
  unmerged_lane:no.cell.cqe_lane two_rule_files:has.2.RC.rule.files moved_pin:pin.map \
  pin_off_edge:touches.0.edges

handoff-faults:
	@test -f $(HANDOFF_DIR)/manifest.txt || { echo "handoff-faults: no manifest in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)/faults
	@for entry in $(HANDOFF_FAULTS); do \
	  fault=$${entry%%:*}; says=$${entry#*:}; copy=$(HANDOFF_WORK)/faults/$$fault; \
	  tests/cases/handoff/plant $$fault $(HANDOFF_DIR) $(LANE_FINAL_RESULTS) $(TOP_FINAL_RESULTS) \
	    $(FLOW_HOME)/platforms/asap7 $$copy > $$copy.plant.log 2>&1 \
	    || { echo "fault $$fault: could not be planted (log $$copy.plant.log)"; exit 1; }; \
	  if $(HANDOFF_CHECK) --handoff $$copy --lane-results $$copy/results/cqe_lane --top-results $$copy/results/cqe \
	    --platform $$copy/platform > $$copy.log 2>&1; then \
	    echo "fault $$fault: the manifest check passed it"; exit 1; \
	  fi; \
	  grep -E "^(FAIL|handoff:) .*$$says" $$copy.log > /dev/null \
	    || { echo "fault $$fault: the manifest check failed without saying $$says (log $$copy.log)"; exit 1; }; \
	  echo "fault $$fault: caught"; \
	done
