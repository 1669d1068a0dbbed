# Checks and figures after global placement
source $::env(CQE_COMMON_FLOW)/scan.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl
set block [ord::get_db_block]

# Port buffers and repair cells join the supplies
global_connect
check_supplies
check_constrained

# Every scan flop sits on one of the chains
set chained 0
for {set chain 0} {$chain < $::env(CQE_SCAN_CHAINS)} {incr chain} {
  set length [trace_scan_chain "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$length <= 0} {
    utl::error FLW 930 "scan chain $chain is broken"
  }
  incr chained $length
}
set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  }
}
if {$chained != $flops} {
  utl::error FLW 931 "$chained of $flops scan flops are on the chains"
}

# Size
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [master_area [$inst getMaster]]}]
}
record_figure placed_cells [count_cells]
record_figure placed_cell_area_um2 [format %.1f [cell_area]]
record_figure core_area_um2 [format %.1f $core_area]
record_figure utilization_pct [format %.1f [expr {100 * $placed_area / $core_area}]]

# Timing at the slow corner, ideal clocks
set period [get_property [get_clocks core_clk] period]
set setup [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold [worst_slack -min]
record_figure placed_wns_ps [format %.1f [expr {min(0.0, $setup)}]]
record_figure placed_tns_ps [format %.1f $tns]
record_figure placed_worst_hold_ps [format %.1f $hold]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(REPORTS_DIR)/3_placed_worst_path.rpt
set failing [report_failing_paths $::env(REPORTS_DIR)/3_placed_failing.rpt [expr {0.05 * $period}]]
record_figure placed_paths_over_5pct $failing
puts [format "Placed: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d endpoints miss by over 5%%" \
  $setup $tns $hold $failing]
