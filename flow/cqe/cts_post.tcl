# Top after the tree: port budgets, lane balance, repair
source $::env(CQE_TOP_TIMING_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cloned clock gates
# The tree builder copies a clock gate whose registers form groups further
# apart than its longest buffered wire; cts_pre.tcl keeps each gate's
# registers together so that it finds none. A copy is a state element that
# the RTL does not have (sign-off's RTL comparison listed one as found only
# in the netlist, run top-signoff-5), its SE pin was left 170 um from its
# driver, and merging it back after the tree left hold at -426.9 ps (run
# top-cts-17), so any copy stops the stage.
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    utl::error FLW 949 "the tree builder copied a clock gate: [$inst getName]"
  }
}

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

# The scan clock muxes were held only against the tree builder.
foreach name $::cqe_held_muxes {
  [$block findInst $name] setPlacementStatus PLACED
}

# Detoured tree buffers
# A tree buffer belongs on the way from its driver to its loads. On the
# AXI4-Lite register tree the builder left a level-1 buffer 238 um away from
# both: its driver stood 8 um from the one load it fed, so the clock ran
# about 475 um out and back, which placement's estimate did not show, and
# global route read -108 ps of hold at FF (run top-cts-24). Repair must see
# the real tree, so this runs before it: a buffer or inverter on a clock net
# whose detour (driver to buffer to its loads' centre, less driver to that
# centre) exceeds 100 um moves to the nearest point with no detour, and
# legalisation at the end of the stage finds it a site. A chain of
# repeaters along a wire has no detour and stays.
proc clock_buffer_detour {inst dbu} {
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    return {}
  }
  if {[[$output getNet] getSigType] ne "CLOCK"} {
    return {}
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [lrange [$iterm getAvgXY] 1 2]
    }
  }
  set driver {}
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [[$input getNet] getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [lrange [$bterm getFirstPinLocation] 1 2]
    }
  }
  if {![llength $loads] || ![llength $driver]} {
    return {}
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
  lassign [$inst getLocation] x y
  lassign $driver driver_x driver_y
  set detour [expr {(abs($driver_x - $x) + abs($driver_y - $y) + abs($x - $centre_x) + abs($y - $centre_y)
    - abs($driver_x - $centre_x) - abs($driver_y - $centre_y)) / double($dbu)}]
  # The nearest point of the box spanned by the driver and the loads' centre
  # has no detour, and is the smallest move that removes it.
  set target_x [expr {min(max($x, min($driver_x, $centre_x)), max($driver_x, $centre_x))}]
  set target_y [expr {min(max($y, min($driver_y, $centre_y)), max($driver_y, $centre_y))}]
  return [list $detour [expr {round($target_x)}] [expr {round($target_y)}]]
}

set detour_moves 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set detour [clock_buffer_detour $inst $dbu]
    if {[llength $detour] && [lindex $detour 0] > 100.0} {
      lassign $detour length target_x target_y
      puts [format "Clock: %s moved onto the way from its driver to its loads, %.1f um of detour" \
        [$inst getName] $length]
      $inst setLocation [expr {$target_x - [[$inst getMaster] getWidth] / 2}] $target_y
      incr moved
    }
  }
  incr detour_moves $moved
  if {$moved == 0} {
    break
  }
}
record_figure cts_detour_moves $detour_moves

# The edits below read the built tree before the SDC's port budgets do, so
# that the budgets count from the edited arrivals.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pin slew
# The stage gates' nets are too small for the builder's sink clustering, and
# some leaves reached registers up to 140 um apart along the bus stages,
# whose far pins saw 180 ps at TT against the kit's 60 (run top-route-2).
# A copy of the leaf's own buffer on the level above, tried instead, loaded
# that level and left 63 ps of hold unrepaired at FF (run top-cts-11). The
# estimate misses long leaf wires, so pins far from their driver are split
# off as well as slow ones (clock_leaves.tcl).
source $::env(CQE_TOP_FLOW)/clock_leaves.tcl
set leaf_pins [clock_leaf_pins $dbu 50.0 25.0]
set leaf_buffers [split_clock_leaves $leaf_pins leaf_buffer]
puts "Clock: [llength [concat {*}[dict values $leaf_pins]]] clock pins over 50 ps at SS or 25 um from\
  their driver on [dict size $leaf_pins] nets, $leaf_buffers leaf buffers"
record_figure cts_leaf_buffers $leaf_buffers

# AXI4-Lite tree latency
# With its mux inputs slow, the AXI4-Lite tree ran 143 ps ahead of the
# core_clk registers' mean arrival at SS (run top-cts-10), and the flow
# closed the transfers between the two clocks against that lead. With the
# mux held at its pins the tree came about 110 ps earlier, and hold repair
# then took some 400 more buffers at the sequencer's configuration
# registers (run top-cts-11). BUFx2 cells after the mux restore the lead.
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]] &&
        $clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 948 "no register on $clock"
  }
  return [expr {$total / $count}]
}

set axil_lead 143.0
set axil_mux [$block findInst u_clock_ctrl/u_axil_mux/u_mux]
lassign [$axil_mux getLocation] mux_x mux_y
set lead_before [expr {[mean_register_arrival core_clk] - [mean_register_arrival axil_clk]}]
set lead $lead_before
set axil_delays 0
while {$lead > $axil_lead + 5.0 && $axil_delays < 12} {
  set loads {}
  foreach iterm [[[$axil_mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name axil_delay -net_name axil_delay_net
  incr axil_delays
  set lead [expr {[mean_register_arrival core_clk] - [mean_register_arrival axil_clk]}]
}
puts [format "Clock: axil_clk %.1f ps ahead of core_clk after the tree, %.1f ps after %d delay buffers" \
  $lead_before $lead $axil_delays]
record_figure cts_axil_delay_buffers $axil_delays

# Port register skew
# Sign-off bounds the spread of the port registers' clock arrival about
# their mean at 5% of the period. It takes as port registers every register
# that an input reaches through any depth of logic, and every register in
# an output's fan-in. The quotient output registers came 62 ps early at SS
# (run top-route-2); a search through three cells or buffers alone missed
# the 25 u_gather/quotients_out registers, eight cells from quot_tready,
# which then came 51 ps early (run top-signoff-5). The search follows the
# timing graph as sign-off does, from every data input and to every output.
# The clock, reset, test_mode and scan_en inputs are left out: sign-off
# holds the last two constant and gives the resets a delay bound, so none
# of them has a port register there. Registers more than 25 ps ahead of the
# mean take a delay buffer on their clock, one for each leaf net, for up to
# six rounds.
proc clocked_register {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"}]
}

set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(core_clk|axil_clk|scan_clk|core_rst_n|axil_rst_n|test_mode|scan_en)$} [get_name $port]]} {
    lappend data_inputs $port
  }
}
set registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[clocked_register $inst]} {
    dict set registers [$inst getName] 1
  }
}
set port_pins {}
foreach name [dict keys $registers] {
  set pin [get_pins "$name/CLK"]
  if {"core_clk" in [lmap found [get_property $pin clocks] {get_name $found}]} {
    lappend port_pins $pin
  }
}
if {[llength $port_pins] == 0} {
  utl::error FLW 947 "no port register found on core_clk"
}

set delay_buffer BUFx4f_ASAP7_75t_L
set skew_buffers 0
for {set round 1} {$round <= 6} {incr round} {
  set arrivals [lmap pin $port_pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early {}
  foreach pin $port_pins arrival $arrivals {
    if {$arrival < $mean - 25.0} {
      dict lappend early [get_full_name [$pin net]] $pin
    }
  }
  puts [format "Clock: port skew round %d, %d port registers, mean %.1f ps, %d over 25 ps early" \
    $round [llength $port_pins] $mean [llength [concat {*}[dict values $early]]]]
  if {[dict size $early] == 0} {
    break
  }
  dict for {net pins} $early {
    set locations [lmap pin $pins {[sta::sta_to_db_inst [$pin instance]] getLocation}]
    set x [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 0}]] / double([llength $pins]) / $dbu}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $locations {lindex $location 1}]] / double([llength $pins]) / $dbu}]
    insert_buffer -buffer_cell $delay_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name port_skew_buffer -net_name port_skew_net
    incr skew_buffers
  }
}
global_connect
record_figure cts_port_skew_buffers $skew_buffers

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

# The lanes' timing views take every arc from the late path, so the views
# read hold out of the lanes up to 14.1 ps better at FF than flat timing,
# and setup into them better as well (run flat-timing-4). Repair derates the
# lanes' early arcs by a further 6%, about 15 ps on their clock-to-output,
# so that it leaves that margin. Sign-off reads the views as they are.
set_timing_derate -early -cell_delay 0.89 [get_cells -filter "ref_name == cqe_lane" *]

# The views' setup checks at the lane inputs are scalars taken at a sharp
# data edge, so a slow edge at the pin costs setup that they don't show:
# flat timing read 21.2 ps less on lane 5's reset input, after four wire
# repeaters across the band, than the top did through the view (run
# flat-timing-5). Repair keeps 25 ps more setup at every lane input (the
# clock's 30 ps of uncertainty, and 25 on top, at the lanes' clock pins).
set_clock_uncertainty -setup 55 [get_pins -filter "direction == input" gen_lane*/core_clk]

# Hold into the lanes reads worse flat than through the views too: on
# top-eco-4, whose own timing through the fast view had no hold miss (worst
# +0.5 ps), flat timing missed hold at FF by up to 2.1 ps on 8 of lane 5's
# deal_data_in registers (run flat-timing-6), and a block's inner hold
# reads 4 to 6 ps worse flat than alone. Repair keeps 10 ps more hold at
# every lane input (the clock's 8 ps of uncertainty and 10 on top).
set_clock_uncertainty -hold 18 [get_pins -filter "direction == input" gen_lane*/core_clk]

# A chain that passes between the AXI4-Lite and core branches does so
# through a lock-up latch. Only scan_clk ever shifts it, on both branches,
# and the shift mode's sign-off times it so. Here, with scan_en free, the
# latch's path reads as a transfer between axil_clk and core_clk, where the
# latch opens on an axil_clk falling edge that meets a core_clk rising edge,
# so it is left out of this repair.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_false_path -from [get_clocks axil_clk] -through $lockup_outputs -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -through $lockup_outputs -to [get_clocks axil_clk]
}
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
