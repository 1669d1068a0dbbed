# Clock figures of the final top for doc/clocking.rst

.PHONY: clock-figures clock-figures-faults

CLOCK_FIGURES_DIR = $(CURDIR)/$(BUILD)/clock-figures
CLOCK_FIGURES_DESIGN ?= $(TOP_FINAL_RESULTS)/6_final
CLOCK_FIGURES_LANE_VIEWS ?= $(TOP_LANE_VIEWS)
CLOCK_FIGURES_SDC ?= $(CURDIR)/constraints/cqe.func.sdc
CLOCK_FIGURES = python3 $(CURDIR)/scripts/clock_figures.py --platform $(FLOW_HOME)/platforms/asap7 \
  --lane-views $(CLOCK_FIGURES_LANE_VIEWS)

# The database is not a prerequisite, so that this target never starts a
# build of the top. Run it after make top-final, or name another database.
clock-figures:
	$(CLOCK_FIGURES) --odb $(CLOCK_FIGURES_DESIGN).odb --spef $(CLOCK_FIGURES_DESIGN).spef \
	  --sdc $(CLOCK_FIGURES_SDC) --output $(CLOCK_FIGURES_DIR)

# Each bad input must make the figures fail with its own message.
# no_core_registers puts core_clk on scan_clk, which functional mode leaves
# without a register.
CLOCK_FIGURES_FAULTS = no_database:missing.file no_core_clock:no.clock.core_clk \
  no_core_registers:no.register.on.core_clk

clock-figures-faults:
	@mkdir -p $(CLOCK_FIGURES_DIR)/faults
	@printf 'create_clock -name axil_clk -period 1882 [get_ports axil_clk]\nset_case_analysis 0 [get_ports test_mode]\n' \
	  > $(CLOCK_FIGURES_DIR)/faults/axil_only.sdc
	@printf 'create_clock -name core_clk -period 941 [get_ports scan_clk]\n' \
	  | cat - $(CLOCK_FIGURES_DIR)/faults/axil_only.sdc > $(CLOCK_FIGURES_DIR)/faults/core_on_scan_clk.sdc
	@for entry in $(CLOCK_FIGURES_FAULTS); do \
	  fault=$${entry%%:*}; says=$${entry#*:}; folder=$(CLOCK_FIGURES_DIR)/faults/$$fault; \
	  design=$(CLOCK_FIGURES_DESIGN); sdc=$(CLOCK_FIGURES_SDC); \
	  case $$fault in \
	    no_database) design=$(CLOCK_FIGURES_DIR)/faults/no_such_design ;; \
	    no_core_clock) sdc=$(CLOCK_FIGURES_DIR)/faults/axil_only.sdc ;; \
	    no_core_registers) sdc=$(CLOCK_FIGURES_DIR)/faults/core_on_scan_clk.sdc ;; \
	  esac; \
	  if $(CLOCK_FIGURES) --odb $$design.odb --spef $$design.spef --sdc $$sdc --output $$folder \
	    > $$folder.log 2>&1; then \
	    echo "fault $$fault: the figures passed it"; exit 1; \
	  fi; \
	  grep -E "^clock_figures: .*$$says" $$folder.log > /dev/null \
	    || { echo "fault $$fault: the figures failed without saying $$says (log $$folder.log)"; exit 1; }; \
	  echo "fault $$fault: caught"; \
	done
