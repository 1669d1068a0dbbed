# Placed top with one lock-up latch taken out and one SI opened halfway along chain 2
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(CQE_COMMON_FLOW)/scan.tcl
source $::env(CQE_TOP_FLOW)/scan_chains.tcl
set block [ord::get_db_block]

set latch [$block findInst scan_lockup_1_0]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $input
  }
}
odb::dbInst_destroy $latch
odb::dbNet_destroy $output
puts "removed scan_lockup_1_0"

lassign [trace_branch_chain "scan_in\[2\]" "scan_out\[2\]"] elements broken
set flop [lindex $elements [expr {[llength $elements] / 2}]]
[$flop findITerm SI] disconnect
puts "opened [$flop getName]/SI"
write_db $::env(CQE_DAMAGED_DB)
