# Top after the tree: port budgets, lane balance, repair
source $::env(CQE_TOP_TIMING_TCL)

set block [ord::get_db_block]

# Lane gates onto the trunk
# Each lane gate takes its clock from the net that feeds the gather gate at
# the same tap, so that the lane's clock pin runs one gate behind the trunk
# and ahead of the stages, whose branches continue below their own gates.
# The lane's port registers sit behind the lane's own tree (its view gives
# 253 to 431 ps at SS), and the gather gate's enable comes from the lane's
# gath_valid within the same cycle. The deal gate's net can carry the
# builder's delay buffers, so it is not used.
foreach {name trunk} $::cqe_lane_gates {
  regexp {gen_tap\\?\[([0-9]+)\\?\]} $name -> lane
  set gather_gate ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] &&
        [string match "u_clock_ctrl/gen_tap?\\\[$lane?\\\].u_gather_gate/*" [$inst getName]]} {
      set gather_gate $inst
    }
  }
  if {$gather_gate eq ""} {
    utl::error FLW 941 "no gather gate at the tap of lane $lane"
  }
  set net [[$gather_gate findITerm CLK] getNet]
  [[$block findInst $name] findITerm CLK] connect $net
  puts "Clock: $name on [$net getName] with [$gather_gate getName]"
}

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(CQE_SDC_FILE)
estimate_parasitics -placement

# Lane balance
# The lanes' timing views carry their internal tree as clock tree path arcs
# and their port registers' insertion in the setup and hold arcs, so the
# worst slacks at the lane pins show how well each tap is balanced.
set reports $::env(REPORTS_DIR)
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.rpt
set channel [open $reports/cts_lane_balance.rpt w]
foreach corner {slow fast} {
  foreach direction {in out} {
    foreach check {max min} {
      if {$direction eq "in"} {
        set paths [find_timing_paths -to [get_pins {gen_lane*/deal_* gen_lane*/cfg_* gen_lane*/gath_ready}] \
          -path_delay $check -corner $corner -group_path_count 1]
      } else {
        set paths [find_timing_paths -from [get_pins {gen_lane*/core_clk}] \
          -path_delay $check -corner $corner -group_path_count 1]
      }
      set slack [get_property [lindex $paths 0] slack]
      puts $channel [format "%-5s %-4s %-4s %8.1f ps" $corner $direction $check $slack]
      record_figure cts_lane_${direction}_${check}_${corner}_ps [format %.1f $slack]
    }
  }
}
close $channel
record_stage_timing cts_built

# Repair
set cells_before [count_cells]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
record_figure cts_repair_cells [expr {[count_cells] - $cells_before}]
record_stage_timing cts
report_clock_skew -digits 1 > $reports/cts_skew.rpt
