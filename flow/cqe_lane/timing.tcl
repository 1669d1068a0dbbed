# Timing figures of a lane stage, setup at the slow corner and hold at both
source $::env(CQE_COMMON_FLOW)/report.tcl

proc is_slvt {inst} {
  return [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
}

proc record_stage_timing {stage} {
  set period [get_property [get_clocks core_clk] period]
  set setup [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  set hold [worst_slack -min]
  record_figure ${stage}_wns_ps [format %.1f [expr {min(0.0, $setup)}]]
  record_figure ${stage}_tns_ps [format %.1f $tns]
  record_figure ${stage}_worst_hold_ps [format %.1f $hold]

  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -corner slow -group_path_count 20 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_worst_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_worst_hold.rpt
  set failing [report_failing_paths $reports/${stage}_failing.rpt [expr {0.05 * $period}]]
  record_figure ${stage}_paths_over_5pct $failing

  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_counted_cell $inst] && [is_slvt $inst]} {
      incr slvt
    }
  }
  set cells [count_cells]
  record_figure ${stage}_cells $cells
  record_figure ${stage}_cell_area_um2 [format %.1f [cell_area]]
  record_figure ${stage}_slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
  puts [format "Lane %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d endpoints over 5%%, %d cells, %.1f%% SLVT" \
    $stage $setup $tns $hold $failing $cells [expr {100.0 * $slvt / $cells}]]
}
