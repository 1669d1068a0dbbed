# Every clock tightened to 40% of its period, for flat_timing to refuse
foreach clock [all_clocks] {
  set_clock_uncertainty -setup [expr {0.6 * [get_property $clock period]}] $clock
}
