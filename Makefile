# Nias-CQE implementation: OpenROAD-flow-scripts stages driven per block

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build

.PHONY: all ci lane-gpl lane-synth lane-floorplan lane-place lane-figures lane-check-faults lane-clean FORCE
all: lane-gpl
ci: lane-gpl lane-check-faults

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

lane-clean:
	rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports $(LANE_WORK)/objects $(LANE_STAMPS)

FORCE:

# Top level
include flow/cqe/top.mk
