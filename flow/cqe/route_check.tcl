# Timing after global routing and its repair
source $::env(CQE_TOP_TIMING_TCL)

record_stage_timing routed_global
