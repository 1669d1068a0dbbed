# cqe top: Vt swaps for the last hold misses on the routed database
#
# The LVT and SLVT versions of a cell share its layout apart from the
# implant, so a swap moves no cell and no wire, and the round needs no route.
# Each pass takes the worst endpoint below 0 at FF and keeps the one swap
# that helps it most without costing timing elsewhere.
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
close $swap_log
timing_line after
record_figure eco_vt_swaps $swaps

set left [llength [find_timing_paths -path_delay min -corner fast -slack_max -0.0001 \
  -group_path_count 100000 -endpoint_path_count 1]]
if {$left > 0} {
  utl::error FLW 981 "$left endpoints still miss hold at FF after $swaps swaps"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
