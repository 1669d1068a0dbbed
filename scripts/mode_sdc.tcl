# Constraints of one mode, written flat against a routed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set design $::env(CQE_HANDOFF_DESIGN)
read_db $design.odb
read_spef $design.spef

# The mode as sign-off defines it, with scan_en held. The port budgets are
# measured from the routed tree, so the written delays carry a reference pin
# inside the block and read only against the hand-off netlist.
set ::env(SIGNOFF_MODE) $::env(CQE_HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(CQE_HANDOFF_SDC)
set_propagated_clock [all_clocks]

set output $::env(CQE_HANDOFF_OUTPUT)
write_sdc -no_timestamp -digits 4 $output.tmp
file rename -force $output.tmp $output
