# Setup repair on the legal placement, before the tree
source $::env(CQE_LANE_TIMING_TCL)

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

record_stage_timing detailed
