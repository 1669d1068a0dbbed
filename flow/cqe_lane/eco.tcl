# Vt-swap ECO of the routed lane, and its timing sessions
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set step $::env(CQE_ECO_STEP)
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

# Hand-off files
# Placement and wiring are those of the input, so the extraction gives the
# input's parasitics again.
set output $::env(RESULTS_DIR)/6_final
write_db $output.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $output.def
write_verilog $output.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $output.spef
