# ECO of the routed lane, kept as flow variant eco beside base

.PHONY: lane-eco
LANE_ECO_RESULTS = $(LANE_WORK)/results/asap7/cqe_lane/eco
LANE_ECO_LOGS = $(LANE_WORK)/logs/asap7/cqe_lane/eco
LANE_ECO_REPORTS = $(LANE_WORK)/reports/asap7/cqe_lane/eco
LANE_ECO_FLOW = $(ORFS_LANE_FINISH) FLOW_VARIANT=eco NUM_CORES=4
LANE_ECO_ROUTE_THREADS = 4
LANE_ECO_RUN = $(LANE_ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/cqe_lane/eco.tcl \
  CQE_ECO_TARGETS=$(LANE_ECO_REPORTS)/base_func_fast_hold.txt

# One database timed in each mode and corner, each in a session of its own
# The fast session in func runs first, because it lists the hold endpoints
# that the ECO fixes and that the other sessions report on; the other three
# then run side by side (each writes only its own log and reports).
lane_eco_logs = $(foreach mode,func shift,$(foreach corner,fast slow,$(LANE_ECO_LOGS)/time_$(1)_$(mode)_$(corner).log))
lane_eco_time_run = $(LANE_ECO_RUN) RUN_LOG_NAME_STEM=time_$(1)_$${mode}_$${corner} CQE_ECO_STEP=time CQE_ECO_LABEL=$(1) \
	      CQE_ECO_DESIGN=$(2) CQE_ECO_MODE=$${mode} CQE_ECO_CORNER=$${corner} $(3) run > /dev/null
lane_eco_timing = mode=func; corner=fast; $(call lane_eco_time_run,$(1),$(2),$(3)) || exit 1; \
	pids=; for session in func:slow shift:fast shift:slow; do \
	  mode=$${session%:*}; corner=$${session\#*:}; \
	  $(call lane_eco_time_run,$(1),$(2),$(3)) & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed -eq 0 || exit 1; \
	scripts/check_log $(call lane_eco_logs,$(1)); \
	sed -n 's/^Table: //p' $(call lane_eco_logs,$(1)) > $@

$(LANE_STAMPS)/eco: $(LANE_RESULTS)/6_final.gds FORCE
	@scripts/stamp $@ $(LANE_FINISH_INPUTS) $(LANE_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.spef \
	  $(LANE_SDC) flow/cqe_lane/eco.tcl flow/cqe_lane/eco.mk

$(LANE_ECO_REPORTS)/base_timing.txt: $(LANE_STAMPS)/eco
	rm -f $(LANE_ECO_REPORTS)/base_* $(LANE_ECO_REPORTS)/figures.txt
	$(call lane_eco_timing,base,$(LANE_RESULTS)/6_final)

# Swaps and slew buffers on the routed database
# A failed step removes its database, so that make does not take it as done.
$(LANE_ECO_RESULTS)/5_eco.odb: $(LANE_ECO_REPORTS)/base_timing.txt
	rm -f $(LANE_ECO_RESULTS)/*
	$(LANE_ECO_RUN) RUN_LOG_NAME_STEM=5_eco_repair CQE_ECO_STEP=repair CQE_ECO_MODE=func \
	  CQE_ECO_INPUT=$(LANE_RESULTS)/6_final run || { rm -f $@; exit 1; }
	scripts/check_log $(LANE_ECO_LOGS)/5_eco_repair.log || { rm -f $@; exit 1; }

# Detailed route of the changed nets and fill, on the repair's database
# The router stopped on DRT-1231 (a pin without an access point on a net
# that the ECO did not touch) in the top's first ECO; the stage then routes
# every signal net again from its guide.
$(LANE_ECO_RESULTS)/6_1_fill.odb: $(LANE_ECO_RESULTS)/5_eco.odb
	rm -f $@
	$(LANE_ECO_RUN) RUN_LOG_NAME_STEM=5_eco_route CQE_ECO_STEP=route CQE_ECO_REROUTE=changed \
	  CQE_ECO_ROUTE_THREADS=$(LANE_ECO_ROUTE_THREADS) CQE_ECO_INPUT=$(LANE_ECO_RESULTS)/5_eco run \
	|| { grep -q DRT-1231 $(LANE_ECO_LOGS)/5_eco_route.log && \
	     $(LANE_ECO_RUN) RUN_LOG_NAME_STEM=5_eco_route CQE_ECO_STEP=route CQE_ECO_REROUTE=all \
	       CQE_ECO_ROUTE_THREADS=$(LANE_ECO_ROUTE_THREADS) CQE_ECO_INPUT=$(LANE_ECO_RESULTS)/5_eco run; } \
	|| { rm -f $@; exit 1; }
	scripts/check_log $(LANE_ECO_LOGS)/5_eco_route.log || { rm -f $@; exit 1; }
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_1_fill.sdc
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_ECO_RESULTS)/6_final.sdc

# Database, netlist, DEF and extraction from the flow's final report
$(LANE_ECO_RESULTS)/6_final.odb: $(LANE_ECO_RESULTS)/6_1_fill.odb
	$(LANE_ECO_FLOW) do-6_report || { rm -f $@; exit 1; }
	scripts/check_log $(LANE_ECO_LOGS)/6_report.log || { rm -f $@; exit 1; }

# GDS as the flow streams it, from the DEF in the results folder, since
# klayout.lyt names the LEFs relative to that folder
$(LANE_ECO_RESULTS)/6_final.gds: $(LANE_ECO_RESULTS)/6_final.odb
	$(LANE_ECO_FLOW) do-gds

# Every mode and corner of the ECO must pass setup, hold and slew
$(LANE_ECO_REPORTS)/eco_timing.txt: $(LANE_ECO_RESULTS)/6_final.odb
	rm -f $@
	$(call lane_eco_timing,eco,$(LANE_ECO_RESULTS)/6_final,CQE_ECO_REQUIRE=1)

# Slack in ps: setup and hold over the lane, hold over the endpoints that
# failed before the ECO, and the worst slew against its limit
lane-eco: $(LANE_ECO_RESULTS)/6_final.gds $(LANE_ECO_REPORTS)/eco_timing.txt
	@printf '%-5s %-6s %-5s %9s %9s %7s %9s %7s %9s\n' design mode corner setup hold failing \
	  fixed "slew pins" "slew"
	@cat $(LANE_ECO_REPORTS)/base_timing.txt $(LANE_ECO_REPORTS)/eco_timing.txt
	@cat $(LANE_ECO_REPORTS)/eco_swaps.txt
	@grep -h "^ECO \(before\|after\)\|ends at\|still over\|takes\|placed at\|lose their\|markers" \
	  $(LANE_ECO_LOGS)/5_eco_repair.log $(LANE_ECO_LOGS)/5_eco_route.log
