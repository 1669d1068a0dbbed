# Placed top with one lane moved 1 um east and one cell off the supply
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
set lane [$block findInst {gen_lane\[1\].u_lane}]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + 1000}] $y
$lane setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    [$inst findITerm VDD] disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}
write_db $::env(CQE_DAMAGED_DB)
