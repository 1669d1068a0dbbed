# Timing figures of a top stage, setup at the slow corner and hold at both
source $::env(CQE_COMMON_FLOW)/report.tcl

proc record_stage_timing {stage} {
  set setup [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  set hold [worst_slack -min]
  record_figure ${stage}_wns_ps [format %.1f [expr {min(0.0, $setup)}]]
  record_figure ${stage}_tns_ps [format %.1f $tns]
  record_figure ${stage}_worst_hold_ps [format %.1f $hold]
  record_figure ${stage}_cells [count_cells]
  record_figure ${stage}_cell_area_um2 [format %.1f [cell_area]]

  set reports $::env(REPORTS_DIR)
  report_checks -path_delay max -corner slow -group_path_count 20 -unique_paths_to_endpoint \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/${stage}_worst_paths.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_worst_hold.rpt
  puts [format "Top %s: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps, %d cells" \
    $stage $setup $tns $hold [count_cells]]
}
