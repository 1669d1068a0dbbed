# Top after the tree: port budgets, lane balance, repair
source $::env(CQE_TOP_TIMING_TCL)

set block [ord::get_db_block]

# Lane spine
# The lanes' port registers sit behind the lane's own tree (its view gives
# about 250 to 430 ps at SS), so a lane pin must be clocked well ahead of
# the stage registers that feed it (review finding R9). On the gather
# gates' nets the lane pins ran about 100 ps too late for hold into the
# lanes (run top-cts-2). The lane gates therefore take their clock from a
# spine of their own, straight from the root gate's output: one buffer at
# each tap, chained west and east from the root, with each lane gate on the
# buffer at its own tap. The tree builder's balancing buffers on the trunk
# and the stage gates then all lie behind the lane pins.
set buffer_master [[ord::get_db] findMaster $::env(CQE_SPINE_BUFFER)]
set root_gate ""
foreach inst [$block getInsts] {
  if {[string match {u_clock_ctrl/u_root_gate/*} [$inst getName]] &&
      [string match ICG* [[$inst getMaster] getName]]} {
    set root_gate $inst
  }
}
if {$root_gate eq ""} {
  utl::error FLW 941 "no root gate"
}
set root_net [[$root_gate findITerm GCLK] getNet]
lassign [$root_gate getLocation] root_x root_y

set west {}
set east {}
foreach {name trunk} $::cqe_lane_gates {
  set gate [$block findInst $name]
  lassign [$gate getLocation] x y
  if {$x < $root_x} {
    lappend west [list $name $x $y]
  } else {
    lappend east [list $name $x $y]
  }
}
set west [lsort -integer -decreasing -index 1 $west]
set east [lsort -integer -increasing -index 1 $east]
set spine_buffers 0
foreach side {west east} {
  set feed $root_net
  foreach entry [set $side] {
    lassign $entry name x y
    regexp {gen_tap\\?\[([0-9]+)\\?\]} $name -> lane
    set buffer [odb::dbInst_create $block $buffer_master "lane_spine_$lane"]
    set net [odb::dbNet_create $block "lane_spine_clk_$lane"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    [[$block findInst $name] findITerm CLK] connect $net
    $buffer setLocation [expr {$x + 2 * [$buffer_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set feed $net
    incr spine_buffers
    puts "Clock: $name on [$net getName] ($side spine)"
  }
}
global_connect
record_figure lane_spine_buffers $spine_buffers

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(CQE_SDC_FILE)

# The flow leaves scan_en free so that the shift paths get hold repair, but
# it switches only between shift and capture, with the 5 ns scan clock on
# both trees; sign-off holds it constant in each mode. As in the lane, setup
# from scan_en to core_clk gets two periods here, and hold keeps its edge.
# The axil_clk side already has 1,882 ps.
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_clocks core_clk]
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
