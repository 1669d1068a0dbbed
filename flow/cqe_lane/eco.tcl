# ECO of the routed lane: Vt swaps, slew buffers, their route, and timing sessions
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set step $::env(CQE_ECO_STEP)

# Detailed route of the changed nets, and fill
# The router works on the repair session's database, where every other net
# keeps its wiring as a regular net, so that it sees every rule against its
# neighbours and may rip them up to clear a marker. The nets that lost their
# wires are routed from the guides of the incremental global route. The
# route of these nets in a DEF that held the neighbours as special nets left
# corner-spacing markers that only sign-off saw (runs lane-eco-2, -3). With
# CQE_ECO_REROUTE=all, every signal net loses its wiring and is routed again
# from its guide, which serves when the router stops on a pin without an
# access point (DRT-1231) on a net that the ECO did not touch.
if {$step eq "route"} {
  read_db $::env(CQE_ECO_INPUT).odb
  set block [ord::get_db_block]
  if {[env_var_equals CQE_ECO_REROUTE all]} {
    set stripped 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
      }
    }
    puts "ECO: every signal net loses its wiring: $stripped nets"
  }
  set_thread_count $::env(CQE_ECO_ROUTE_THREADS)
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  file delete $drc_report
  log_cmd detailed_route -output_drc $drc_report \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  puts "ECO: routing DRC markers after the ECO route: $markers"
  record_figure eco_drc_markers $markers
  if {$markers > 0} {
    utl::error FLW 972 "the ECO route left $markers DRC markers"
  }
  if {![design_is_routed]} {
    utl::error FLW 973 "the ECO left unrouted nets"
  }
  log_cmd filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
  if {$antenna_nets > 0} {
    utl::error FLW 976 "the ECO route left $antenna_nets nets over the antenna ratio"
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

set mode $::env(CQE_ECO_MODE)
set constraints [file dirname $::env(SDC_FILE)]
set libraries {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
set margin $::env(HOLD_SLACK_MARGIN)

# Sign-off holds scan_en by case analysis in both modes.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Hold endpoints within the margin, with their slack in ps
proc hold_endpoints {args} {
  set slacks {}
  foreach end [find_timing_paths -path_delay min -slack_max $::margin -group_path_count 100000 \
                 -endpoint_path_count 1 {*}$args] {
    dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $slacks
}

proc endpoint_slack {pin args} {
  return [get_property [find_timing_paths -path_delay min -to [get_pins $pin] {*}$args] slack]
}

# Endpoints of the first timing session that missed hold at the fast corner
proc read_targets {path} {
  set targets {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) (\S+)$} $line -> pin slack] && $slack < 0} {
      dict set targets $pin $slack
    }
  }
  close $channel
  return $targets
}

# Timing of one database at one corner and mode
# Each corner gets a session of its own, as in sign-off, because the port
# budgets take their reference register from the corners loaded.
if {$step eq "time"} {
  set design $::env(CQE_ECO_DESIGN)
  set label $::env(CQE_ECO_LABEL)
  set corner $::env(CQE_ECO_CORNER)
  foreach library $::env([dict get $libraries $corner]) {
    read_liberty $library
  }
  read_db $design.odb
  read_spef $design.spef
  read_sdc $constraints/cqe_lane.$mode.sdc
  set_propagated_clock [all_clocks]

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set below [hold_endpoints]
  set failing 0
  dict for {pin slack} $below {
    if {$slack < 0} {
      incr failing
    }
  }
  set channel [open $::env(REPORTS_DIR)/${label}_${mode}_${corner}_hold.txt w]
  dict for {pin slack} $below {
    puts $channel "$pin [format %.3f $slack]"
  }
  close $channel

  # Worst hold over the endpoints that the ECO set out to fix
  # Shift holds every scan flop on SI, so the D pins among them go untimed.
  set fixed "-"
  if {[file exists $::env(CQE_ECO_TARGETS)]} {
    foreach pin [dict keys [read_targets $::env(CQE_ECO_TARGETS)]] {
      set end [find_timing_paths -path_delay min -to [get_pins $pin]]
      if {[llength $end] == 0} {
        continue
      }
      set slack [get_property $end slack]
      if {$fixed eq "-" || $slack < $fixed} {
        set fixed [format %.2f $slack]
      }
    }
  }

  set slew_pins [sta::max_slew_violation_count]
  set slew_slack [sta::max_slew_check_slack]

  set report $::env(REPORTS_DIR)/${label}_${mode}_$corner.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $report
  report_checks -path_delay max -group_path_count 20 -format end >> $report
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 2 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

  record_figure ${label}_${mode}_${corner}_setup_ps [format %.2f $setup]
  record_figure ${label}_${mode}_${corner}_hold_ps [format %.2f $hold]
  record_figure ${label}_${mode}_${corner}_hold_failing $failing
  record_figure ${label}_${mode}_${corner}_slew_pins $slew_pins
  puts [format "Table: %-5s %-6s %-5s %9.2f %9.2f %7d %9s %7d %9.2f" \
    $label $mode $corner $setup $hold $failing $fixed $slew_pins $slew_slack]

  if {[env_var_equals CQE_ECO_REQUIRE 1]} {
    if {$setup < 0 || $hold < 0} {
      utl::error FLW 970 "$label misses timing in $mode at $corner: setup $setup ps, hold $hold ps"
    }
    if {$slew_pins > 0} {
      utl::error FLW 974 [format "%s has %d pins over the slew limit in %s at %s, worst slack %.2f ps" \
        $label $slew_pins $mode $corner $slew_slack]
    }
  }
  if {$corner eq "fast" && $fixed ne "-" && $fixed < $margin} {
    utl::warn FLW 971 "$label keeps only $fixed ps of hold on the fixed endpoints in $mode at $corner"
  }
  exit
}

# Both corners on the routed lane with its extraction
define_corners slow fast
dict for {corner variable} $libraries {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CQE_ECO_INPUT).odb
foreach corner [dict keys $libraries] {
  read_spef -corner $corner $::env(CQE_ECO_INPUT).spef
}
read_sdc $constraints/cqe_lane.$mode.sdc
set_propagated_clock [all_clocks]

# Vt swaps
# The ASAP7 LVT and SLVT versions of a cell share its layout apart from the
# implant, so a swap moves no cell and no wire. RVT stays out of the lane.
proc master_of {inst} {
  return [[[sta::sta_to_db_inst $inst] getMaster] getName]
}

proc vt_variant {inst flavour} {
  set master [master_of $inst]
  set name [regsub {_ASAP7_75t_S?L$} $master "_ASAP7_75t_$flavour"]
  if {$name eq $master || [[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

set swap_log [open $::env(REPORTS_DIR)/eco_swaps.txt w]
set swap_count 0
proc log_swap {inst from to reason} {
  incr ::swap_count
  puts $::swap_log "[get_full_name $inst] $from $to $reason"
  puts "ECO: [get_full_name $inst] $from -> $to ($reason)"
}

# Hold at the fast corner, within the margin and on every target
proc fast_slacks {} {
  set slacks [hold_endpoints -corner fast]
  dict for {pin offset} $::offsets {
    dict set slacks $pin [expr {[endpoint_slack $pin -corner fast] + $offset}]
  }
  return $slacks
}

proc slack_in {slacks pin} {
  if {[dict exists $slacks $pin]} {
    return [dict get $slacks $pin]
  }
  return $::margin
}

proc timing_state {} {
  dict set state fast [fast_slacks]
  dict set state hold_slow [worst_slack -min -corner slow]
  dict set state setup_slow [worst_slack -max -corner slow]
  dict set state setup_fast [worst_slack -max -corner fast]
  dict set state slew [sta::max_slew_violation_count]
  dict set state capacitance [sta::max_capacitance_violation_count]
  return $state
}

# Timing that a swap must keep
# Another endpoint may lose hold at the fast corner only down to the
# repaired endpoint's new slack, so that the worst hold keeps rising. Losses
# up to 0.1 ps are let through, since a swap's pin capacitance alone moves
# the neighbours' clocks by a few hundredths. Hold at the slow corner and
# setup keep their worst figure or the margin.
proc refusal {before repaired} {
  set after [fast_slacks]
  set level [slack_in $after $repaired]
  dict for {pin slack} $after {
    set floor [expr {min([slack_in [dict get $before fast] $pin], $level, $::margin)}]
    if {$pin ne $repaired && $slack < $floor - 0.1} {
      return [format "hold at %s %.2f to %.2f ps" $pin [slack_in [dict get $before fast] $pin] $slack]
    }
  }
  set hold [worst_slack -min -corner slow]
  if {$hold < min([dict get $before hold_slow], $::margin) - 0.01} {
    return [format "hold %.2f ps at the slow corner" $hold]
  }
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    if {$setup < min([dict get $before setup_$corner], $::margin)} {
      return [format "setup %.2f ps at the %s corner" $setup $corner]
    }
  }
  if {[sta::max_slew_violation_count] > [dict get $before slew]} {
    return "slew"
  }
  if {[sta::max_capacitance_violation_count] > [dict get $before capacitance]} {
    return "capacitance"
  }
  return ""
}

# Swaps that delay the data against the capture clock on one hold path
# Data cells and the launch branch of the tree go from SLVT to LVT, the
# capture branch from LVT to SLVT. The capturing flop stays LVT, because the
# SLVT flop's longer hold time costs more than its clock pin gains. A port's
# clock path leads to the reference register of its budget, which sign-off
# picks afresh, so it is left alone.
proc hold_candidates {pin} {
  set end [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]]
  set endpoint [get_property $end endpoint]
  set data {}
  set launch {}
  set from_port 0
  foreach path_pin [[$end path] pins] {
    if {[$path_pin is_top_level_port]} {
      set from_port 1
    } elseif {[sta::is_clock $path_pin]} {
      lappend launch [$path_pin instance]
    } elseif {$path_pin ne $endpoint} {
      lappend data [$path_pin instance]
    }
  }
  set capture {}
  if {![$endpoint is_top_level_port]} {
    foreach path_pin [[$end target_clk_path] pins] {
      if {![$path_pin is_top_level_port] && [$path_pin instance] ne [$endpoint instance]} {
        lappend capture [$path_pin instance]
      }
    }
  }
  if {$from_port} {
    set launch {}
  }

  set candidates {}
  foreach inst [lsort -unique $data] {
    dict set candidates $inst L
  }
  foreach inst [lsort -unique $launch] {
    if {$inst ni $capture && ![dict exists $candidates $inst]} {
      dict set candidates $inst L
    }
  }
  foreach inst [lsort -unique $capture] {
    if {$inst ni $launch} {
      dict set candidates $inst SL
    }
  }
  set swaps {}
  dict for {inst flavour} $candidates {
    set variant [vt_variant $inst $flavour]
    if {$variant ne ""} {
      lappend swaps $inst $variant
    }
  }
  return $swaps
}

foreach corner {slow fast} {
  puts [format "ECO before, %s: setup %.2f ps, hold %.2f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Hold targets as sign-off sees them
# Two corners in one session give the port budgets another reference
# register than the fast session alone, so each target keeps its difference
# to the slack that the fast session of the input listed.
set targets [read_targets $::env(CQE_ECO_TARGETS)]
set offsets {}
dict for {pin slack} $targets {
  dict set offsets $pin [expr {$slack - [endpoint_slack $pin -corner fast]}]
}
puts "ECO: [dict size $targets] hold endpoints below 0 at the fast corner"

# Hold repair, one swap per pass on the worst endpoint below its goal
# The targets aim for the margin. An endpoint that the swaps pushed down by
# more than 0.1 ps joins them and aims for its slack before the ECO. The
# repair ends when every target has met its goal or no swap helps any.
set start [fast_slacks]
set goals {}
foreach pin [dict keys $targets] {
  dict set goals $pin $margin
}
set stuck {}
for {set pass 0} {$pass < 60} {incr pass} {
  set current [fast_slacks]
  set worst ""
  set open_targets 0
  dict for {pin goal} $goals {
    set slack [slack_in $current $pin]
    if {$pin in $stuck || $slack >= $goal - 0.01} {
      continue
    }
    if {[dict exists $targets $pin]} {
      incr open_targets
    }
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $pin
      set worst_slack $slack
    }
  }
  if {$open_targets == 0} {
    break
  }
  puts [format "ECO: pass %d on %s at %.2f ps" $pass $worst $worst_slack]

  set offset [expr {[dict exists $offsets $worst] ? [dict get $offsets $worst] : 0}]
  set trials {}
  foreach {inst variant} [hold_candidates $worst] {
    set master [master_of $inst]
    replace_cell $inst $variant
    lappend trials [list $inst $variant \
      [expr {[endpoint_slack $worst -corner fast] + $offset - $worst_slack}]]
    replace_cell $inst $master
  }

  set state [dict replace [timing_state] fast $current]
  set kept ""
  foreach trial [lsort -real -decreasing -index 2 $trials] {
    lassign $trial inst variant gain
    if {$gain < 0.1} {
      break
    }
    set master [master_of $inst]
    replace_cell $inst $variant
    set reason [refusal $state $worst]
    if {$reason eq ""} {
      set kept $trial
      break
    }
    replace_cell $inst $master
    puts [format "ECO: %s to %s gains %.2f ps but costs %s" [get_full_name $inst] $variant $gain $reason]
  }
  if {$kept eq ""} {
    puts "ECO: no swap helps $worst"
    lappend stuck $worst
    continue
  }
  lassign $kept inst variant gain
  log_swap $inst $master $variant [format "hold at %s %.2f ps, %+.2f ps" $worst $worst_slack $gain]
  set stuck {}

  dict for {pin slack} [fast_slacks] {
    if {![dict exists $goals $pin] && $slack < [slack_in $start $pin] - 0.1} {
      dict set goals $pin [slack_in $start $pin]
    }
  }
}

# Slew: a faster driver on each net over the limit
# report_check_types lists the pins over the limit at the worse corner.
set slew_report $::env(REPORTS_DIR)/eco_slew_input.rpt
report_check_types -max_slew -violators > $slew_report
set channel [open $slew_report]
set nets {}
foreach line [split [read $channel] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> pin]} {
    lappend nets [get_nets -of_objects [get_pins $pin]]
  }
}
close $channel

proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

foreach net [lsort -unique $nets] {
  set name [get_full_name $net]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ECO: $name has no single cell driver"
    continue
  }
  set inst [$driver instance]
  set variant [vt_variant $inst SL]
  if {$variant eq ""} {
    puts "ECO: the driver [get_full_name $inst] of $name has no faster Vt"
    continue
  }
  set master [master_of $inst]
  set state [timing_state]
  set before [net_slew $net]
  replace_cell $inst $variant
  set after [net_slew $net]
  set reason [refusal $state ""]
  if {$after < $before && $reason eq ""} {
    log_swap $inst $master $variant [format "slew on %s %.1f to %.1f ps" $name $before $after]
  } else {
    replace_cell $inst $master
    puts [format "ECO: %s on %s takes the slew of %s from %.1f to %.1f ps, at a cost of %s" \
      $variant [get_full_name $inst] $name $before $after [expr {$reason eq "" ? "nothing" : $reason}]]
  }
}
close $swap_log

foreach corner {slow fast} {
  puts [format "ECO after, %s: setup %.2f ps, hold %.2f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
set short 0
set final [fast_slacks]
dict for {pin goal} $goals {
  if {[slack_in $final $pin] < $goal - 0.01} {
    puts [format "ECO: %s ends at %.2f ps against a goal of %.2f ps" $pin [slack_in $final $pin] $goal]
    incr short
  }
}
puts "ECO: [sta::max_slew_violation_count] pins still over the slew limit"
record_figure eco_vt_swaps $swap_count
record_figure eco_hold_endpoints_short $short
record_figure eco_slew_pins [sta::max_slew_violation_count]

# Slew buffers
# A long net can exceed the limit at its far loads however strong its driver
# is, because the wire's own resistance sets the slew there. Pins within the
# margin of the fast corner's limit are grouped by location, net by net, and
# every load of the net inside a group's box moves to a buffer at the group's
# centre. The rest of the lane stays where it was placed and routed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [regsub {_S?L$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental

set slew_margin 20.0
set listed_max 2000
set near_report $::env(REPORTS_DIR)/eco_slew_near.rpt
report_check_types -max_slew -scenes fast -max_count $listed_max -no_line_splits -digits 2 > $near_report
set channel [open $near_report]
set slew_lines [split [read $channel] \n]
close $channel
set listed 0
set near {}
foreach line $slew_lines {
  if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> name limit slew slack]} {
    continue
  }
  incr listed
  if {$slack < $slew_margin} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      puts "ECO: $name is within $slew_margin ps of its slew limit but is no cell pin"
      continue
    }
    dict lappend near [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
if {$listed == 0} {
  utl::error FLW 977 "no pin read from the slew report"
}
if {$listed == $listed_max && $slack < $slew_margin} {
  utl::error FLW 978 "the slew report ends at $listed pins, still within $slew_margin ps of the limit"
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Pins within link_um of each other share a group.
set link_um 10.0
set halo_um 2.0
set buffer_cell BUFx4f_ASAP7_75t_L
set buffers 0
dict for {name pins} $near {
  set net [get_nets $name]
  set groups {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set joined [list [list $pin $x $y]]
    set apart {}
    foreach group $groups {
      set close 0
      foreach member $group {
        if {hypot([lindex $member 1] - $x, [lindex $member 2] - $y) <= $link_um} {
          set close 1
          break
        }
      }
      if {$close} {
        set joined [concat $joined $group]
      } else {
        lappend apart $group
      }
    }
    set groups [linsert $apart end $joined]
  }

  set loads [get_pins -of_objects $net -filter "direction == input"]
  foreach group $groups {
    set xs [lmap member $group {lindex $member 1}]
    set ys [lmap member $group {lindex $member 2}]
    set left [expr {[tcl::mathfunc::min {*}$xs] - $halo_um}]
    set right [expr {[tcl::mathfunc::max {*}$xs] + $halo_um}]
    set bottom [expr {[tcl::mathfunc::min {*}$ys] - $halo_um}]
    set top [expr {[tcl::mathfunc::max {*}$ys] + $halo_um}]
    set moved {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [pin_location $load] x y
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lappend moved $load
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {[llength $moved] == [llength $loads]} {
      puts "ECO: every load of $name lies in one group, so a buffer would only add delay"
      continue
    }
    set count [llength $moved]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    incr buffers
    insert_buffer -buffer_cell $buffer_cell -load_pins $moved -location [list $x $y] \
      -buffer_name eco_slew_$buffers -net_name eco_slew_${buffers}_net
    # insert_buffer puts the cell in the loads' module and numbers its name.
    set buffer [get_full_name [[get_pins -of_objects [get_nets -of_objects [lindex $moved 0]] \
      -filter "direction == output"] instance]]
    puts [format "ECO: %s takes %d of the %d loads of %s at (%.1f, %.1f) um, %d of them within %.0f ps of the limit" \
      $buffer $count [llength $loads] $name $x $y [llength $group] $slew_margin]
  }
}
puts "ECO: [dict size $near] nets within $slew_margin ps of the slew limit at the fast corner, $buffers buffers"
record_figure eco_slew_buffers $buffers

# Legalize the new cells alone
# A Vt swap keeps the footprint, so a swapped cell counts as unchanged.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] &&
      [dict get $placed $name] ne [list [regsub {_S?L$} [[$inst getMaster] getName] {}] [$inst getLocation]]} {
    utl::error FLW 979 "$name moved or changed its footprint in legalization"
  }
}
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts [format "ECO: %s placed at (%.2f, %.2f) um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt

# Wires of the changed nets
set rerouted {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getName] ni $rerouted} {
      lappend rerouted [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "ECO: [llength $rerouted] nets lose their wires: $rerouted"
record_figure eco_rerouted_nets [llength $rerouted]
write_db $::env(RESULTS_DIR)/5_eco.odb
