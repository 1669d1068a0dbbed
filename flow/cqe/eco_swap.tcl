# cqe top: Vt swaps for the last hold, setup and slew misses on the routed database
#
# The LVT and SLVT versions of a cell share its layout apart from the
# implant, so a swap moves no cell and no wire, and the round needs no route.
# Each pass takes the worst endpoint below 0 (hold at FF, then setup at SS)
# and keeps the one swap that helps it most without costing timing
# elsewhere; then the drivers of pins over the slew limit go to SLVT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set libraries {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
set input $::env(CQE_ECO_INPUT)
set margin 0.0

# Sign-off's view of func mode, both corners
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
define_corners slow fast
dict for {corner variable} $libraries {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
read_db $input.odb
foreach corner [dict keys $libraries] {
  read_spef -corner $corner $input.spef
}
read_sdc $::env(CQE_ECO_CONSTRAINTS)/cqe.func.sdc
set_propagated_clock [all_clocks]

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

proc hold_slacks {} {
  set slacks {}
  foreach end [find_timing_paths -path_delay min -corner fast -slack_max 10 -group_path_count 100000 \
                 -endpoint_path_count 1] {
    dict set slacks [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $slacks
}

proc endpoint_slack {pin} {
  return [get_property [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]] slack]
}

proc slack_in {slacks pin} {
  if {[dict exists $slacks $pin]} {
    return [dict get $slacks $pin]
  }
  return 10.0
}

# Timing that a swap must keep
# No other endpoint may lose hold at FF below its own slack or the repaired
# endpoint's new one, less 0.1 ps for the neighbours' pin loads. Hold at SS
# and setup at both corners keep their worst figure, and no new slew or
# capacitance miss appears.
proc timing_state {} {
  dict set state fast [hold_slacks]
  dict set state hold_slow [worst_slack -min -corner slow]
  dict set state setup_slow [worst_slack -max -corner slow]
  dict set state setup_fast [worst_slack -max -corner fast]
  dict set state slew [sta::max_slew_violation_count]
  dict set state capacitance [sta::max_capacitance_violation_count]
  return $state
}

proc refusal {before repaired} {
  set after [hold_slacks]
  set level [slack_in $after $repaired]
  dict for {pin slack} $after {
    set floor [expr {min([slack_in [dict get $before fast] $pin], $level)}]
    if {$pin ne $repaired && $slack < $floor - 0.1} {
      return [format "hold at %s %.2f to %.2f ps" $pin [slack_in [dict get $before fast] $pin] $slack]
    }
  }
  if {[worst_slack -min -corner slow] < [dict get $before hold_slow] - 0.01} {
    return [format "hold %.2f ps at SS" [worst_slack -min -corner slow]]
  }
  foreach corner {slow fast} {
    if {[worst_slack -max -corner $corner] < [dict get $before setup_$corner] - 0.01} {
      return [format "setup %.2f ps at the %s corner" [worst_slack -max -corner $corner] $corner]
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

# Candidates on one hold path
# Data cells and the launch branch go from SLVT to LVT, the capture branch
# after the common point from LVT to SLVT. Flops keep their Vt, and a path
# from a data port is left alone, since its budget's reference register
# moves.
proc hold_candidates {pin} {
  set end [find_timing_paths -path_delay min -corner fast -to [get_pins $pin]]
  set endpoint [get_property $end endpoint]
  set data {}
  set launch {}
  foreach path_pin [[$end path] pins] {
    if {[$path_pin is_top_level_port]} {
      if {![sta::is_clock $path_pin]} {
        return {}
      }
    } elseif {[sta::is_clock $path_pin]} {
      lappend launch [$path_pin instance]
    } elseif {$path_pin ne $endpoint} {
      lappend data [$path_pin instance]
    }
  }
  set capture {}
  foreach path_pin [[$end target_clk_path] pins] {
    if {![$path_pin is_top_level_port] && [$path_pin instance] ne [$endpoint instance]} {
      lappend capture [$path_pin instance]
    }
  }
  set candidates {}
  foreach inst [lsort -unique [concat $data $launch]] {
    if {$inst ni $capture} {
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
    if {[regexp {^(S?DFF|SDF|DLL|DHL)} [master_of $inst]]} {
      continue
    }
    set variant [vt_variant $inst $flavour]
    if {$variant ne ""} {
      lappend swaps $inst $variant
    }
  }
  return $swaps
}

proc timing_line {when} {
  foreach corner {slow fast} {
    puts [format "ECO: %s, %s: setup %.2f ps, hold %.2f ps" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

# Hold repair
timing_line before
set swap_log [open $::env(REPORTS_DIR)/eco_swaps.txt w]
set swaps 0
set stuck {}
for {set pass 0} {$pass < 60} {incr pass} {
  set current [hold_slacks]
  set worst ""
  dict for {pin slack} $current {
    if {$slack < $margin && $pin ni $stuck && ($worst eq "" || $slack < $worst_slack)} {
      set worst $pin
      set worst_slack $slack
    }
  }
  if {$worst eq ""} {
    break
  }
  puts [format "ECO: pass %d on %s at %.2f ps" $pass $worst $worst_slack]

  set trials {}
  foreach {inst variant} [hold_candidates $worst] {
    set master [master_of $inst]
    replace_cell $inst $variant
    lappend trials [list $inst $variant [expr {[endpoint_slack $worst] - $worst_slack}]]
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
  incr swaps
  set line [format "%s %s %s hold at %s %.2f ps, %+.2f ps" [get_full_name $inst] $master $variant \
    $worst $worst_slack $gain]
  puts $swap_log $line
  puts "ECO: $line"
  set stuck {}
}
timing_line "after hold"
record_figure eco_vt_swaps $swaps

set left [llength [find_timing_paths -path_delay min -corner fast -slack_max -0.0001 \
  -group_path_count 100000 -endpoint_path_count 1]]
if {$left > 0} {
  utl::error FLW 981 "$left endpoints still miss hold at FF after $swaps swaps"
}

# Setup repair
# After the reroute of top-route-5's ECO round, two endpoints into the
# AXI4-Lite write response missed setup at SS by up to 3.8 ps (run
# top-eco-4). Data cells of the worst path go from LVT to SLVT. A swap is
# kept only if no hold endpoint at either corner falls below 0 or below its
# own slack, whichever is lower, and the slew and capacitance counts do not
# grow.
proc setup_refusal {before} {
  dict for {pin slack} [hold_slacks] {
    if {$slack < min([slack_in [dict get $before fast] $pin], 0.0) - 0.01} {
      return [format "hold at %s %.2f ps" $pin $slack]
    }
  }
  if {[worst_slack -min -corner slow] < min([dict get $before hold_slow], 0.0) - 0.01} {
    return [format "hold %.2f ps at SS" [worst_slack -min -corner slow]]
  }
  if {[sta::max_slew_violation_count] > [dict get $before slew]} {
    return "slew"
  }
  if {[sta::max_capacitance_violation_count] > [dict get $before capacitance]} {
    return "capacitance"
  }
  return ""
}

set setup_swaps 0
set stuck {}
for {set pass 0} {$pass < 60} {incr pass} {
  set worst ""
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max -0.0001 \
                 -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    if {$pin ni $stuck} {
      set worst $pin
      set worst_slack [get_property $end slack]
      set worst_path $end
      break
    }
  }
  if {$worst eq ""} {
    break
  }
  puts [format "ECO: setup pass %d on %s at %.2f ps" $pass $worst $worst_slack]

  set trials {}
  foreach path_pin [[$worst_path path] pins] {
    if {[$path_pin is_top_level_port] || [sta::is_clock $path_pin]} {
      continue
    }
    set inst [$path_pin instance]
    if {[regexp {^(S?DFF|SDF|DLL|DHL|ICG)} [master_of $inst]]} {
      continue
    }
    set variant [vt_variant $inst SL]
    if {$variant eq "" || [dict exists $trials $inst]} {
      continue
    }
    set master [master_of $inst]
    replace_cell $inst $variant
    set gain [expr {[get_property [find_timing_paths -path_delay max -corner slow -to [get_pins $worst]] slack] \
                    - $worst_slack}]
    replace_cell $inst $master
    dict set trials $inst [list $variant $gain]
  }

  set state [timing_state]
  set kept ""
  set ordered [lsort -real -decreasing -index 2 [lmap {inst trial} $trials {list $inst {*}$trial}]]
  foreach trial $ordered {
    lassign $trial inst variant gain
    if {$gain < 0.1} {
      break
    }
    set master [master_of $inst]
    replace_cell $inst $variant
    set reason [setup_refusal $state]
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
  incr setup_swaps
  set line [format "%s %s %s setup at %s %.2f ps, %+.2f ps" [get_full_name $inst] $master $variant \
    $worst $worst_slack $gain]
  puts $swap_log $line
  puts "ECO: $line"
  set stuck {}
}
timing_line "after setup"
record_figure eco_setup_vt_swaps $setup_swaps

# Slew repair
# Three pins stayed over 0.32 ns at SS after the reroute (run top-eco-4).
# The driver of each goes from LVT to SLVT, under the same refusal as the
# setup swaps, and is kept only if that pin's slew falls.
set slew_swaps 0
with_output_to_variable violators { report_check_types -max_slew -violators }
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    continue
  }
  set before_slew [get_property $pin slew_max]
  set driver ""
  foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set driver [$candidate instance]
  }
  if {[get_property $pin direction] eq "output"} {
    set driver [$pin instance]
  }
  if {$driver eq ""} {
    continue
  }
  set variant [vt_variant $driver SL]
  if {$variant eq ""} {
    puts "ECO: no SLVT variant for the driver of $name"
    continue
  }
  set state [timing_state]
  set master [master_of $driver]
  replace_cell $driver $variant
  set reason [setup_refusal $state]
  if {$reason eq "" && [get_property $pin slew_max] < $before_slew} {
    incr slew_swaps
    set line [format "%s %s %s slew at %s %.1f to %.1f ps" [get_full_name $driver] $master $variant \
      $name $before_slew [get_property $pin slew_max]]
    puts $swap_log $line
    puts "ECO: $line"
  } else {
    replace_cell $driver $master
    puts "ECO: the driver of $name stays $master ($reason)"
  }
}
record_figure eco_slew_vt_swaps $slew_swaps
close $swap_log
timing_line after
with_output_to_variable violators { report_check_types -max_slew -violators }
puts "ECO: slew after the swaps:\n$violators"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
