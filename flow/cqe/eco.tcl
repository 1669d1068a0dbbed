# cqe top: ECO rounds on the routed database
#
# Each round runs three kinds of session, chosen by CQE_ECO_STEP: a repair on
# the extracted input, which writes 5_eco.odb with the changed nets globally
# routed and their wires removed; a detailed route with fill, which writes
# 6_1_fill.odb for the flow's do-6_report and do-gds; and a timing session of
# one mode at one corner. CQE_ECO_EDITS names the round's own edits, made
# ahead of the repair: ports (port register clock balance), slew (test and
# clock inputs) and leaves (clock pins at the end of long leaf wires). The
# tree's own fixes sit in the clock tree step.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set step $::env(CQE_ECO_STEP)
set libraries {slow SLOW_LIB_FILES fast FAST_LIB_FILES}
set constraints $::env(CQE_ECO_CONSTRAINTS)
set ::clock_tree_built 1

proc eco_note {text} {
  puts "ECO: $text"
}

# Timing of one database in one mode at one corner
if {$step eq "time"} {
  set design $::env(CQE_ECO_DESIGN)
  set mode $::env(CQE_ECO_MODE)
  set corner $::env(CQE_ECO_CORNER)
  foreach library $::env([dict get $libraries $corner]) {
    read_liberty $library
  }
  set ::env(SIGNOFF_MODE) 1
  read_db $design.odb
  read_spef $design.spef
  read_sdc $constraints/cqe.$mode.sdc
  set_propagated_clock [all_clocks]

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set failing_setup [llength [find_timing_paths -path_delay max -slack_max -0.0001 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set failing_hold [llength [find_timing_paths -path_delay min -slack_max -0.0001 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set label $::env(CQE_ECO_LABEL)
  set report $::env(REPORTS_DIR)/eco_time_${label}_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $report
  report_checks -path_delay min -group_path_count 20 -format end >> $report
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
  report_check_types -max_slew -violators >> $report
  record_figure eco_${label}_${mode}_${corner}_setup_ps [format %.1f $setup]
  record_figure eco_${label}_${mode}_${corner}_hold_ps [format %.1f $hold]
  puts [format "%s %s %s: setup %.1f ps on %d endpoints below 0, hold %.1f ps on %d" \
    $label $mode $corner $setup $failing_setup $hold $failing_hold]
  exit
}

read_db $::env(CQE_ECO_INPUT).odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set output $::env(RESULTS_DIR)

# Detailed route of the changed nets and fill
if {$step eq "route"} {
  # With only the changed nets' wires removed, the router stopped 15 minutes
  # into its first pass on DRT-1231 (no access point on a scan enable pin of
  # an untouched register, run top-eco-1). Every signal wire is removed and
  # the route starts again from the guides.
  if {[env_var_equals CQE_ECO_REROUTE all]} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  file delete $drc_report
  set_thread_count $::env(CQE_ECO_ROUTE_THREADS)
  log_cmd detailed_route -output_drc $drc_report \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  eco_note "routing DRC markers after the ECO route: $markers"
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
  write_db $output/6_1_fill.odb
  file copy -force $::env(CQE_ECO_INPUT_SDC) $output/6_1_fill.sdc
  exit
}

# Repair session
set mode $::env(CQE_ECO_MODE)
define_corners slow fast
dict for {corner variable} $libraries {
  foreach library $::env($variable) {
    read_liberty -corner $corner $library
  }
}
foreach corner [dict keys $libraries] {
  read_spef -corner $corner $::env(CQE_ECO_INPUT).spef
}
read_sdc $constraints/cqe.$mode.sdc
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# scan_en stays free, as in the flow, so that the chains' shift paths get
# hold repair at core_clk, with the flow's two cycles for its setup.
set_multicycle_path 2 -setup -from [get_ports scan_en] -to [get_clocks core_clk]
set_multicycle_path 1 -hold -from [get_ports scan_en] -to [get_clocks core_clk]

# As in the tree step, the lanes' early arcs get a further 6% for the
# views' late clock-to-output (run flat-timing-4).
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

# Lock-up latches between the AXI4-Lite and core branches only ever shift
# on scan_clk, as in the tree step.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
  set_false_path -from [get_clocks axil_clk] -through $lockup_outputs -to [get_clocks core_clk]
  set_false_path -from [get_clocks core_clk] -through $lockup_outputs -to [get_clocks axil_clk]
}

# In shift, scan_clk reaches the two trees through their own muxes, and the
# transfers between them lost up to 25 ps of hold against func in run
# top-route-2. The repair keeps 30 ps more hold on them here, so that one
# round serves both modes.
set_clock_uncertainty -hold 38 -from [get_clocks axil_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks axil_clk]
set_dont_use $::env(DONT_USE_CELLS)

proc timing_line {when} {
  foreach corner {slow fast} {
    eco_note [format "%s, %s: setup %.1f ps, hold %.1f ps" $when $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
timing_line before

# Cells and connections as routed
remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set routed_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set routed_nets [$net getName] [net_signature $net]
  }
}

log_cmd global_route -start_incremental

proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc location_of {pin} {
  if {[$pin is_top_level_port]} {
    set bterm [sta::sta_to_db_port [$pin port]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [[sta::sta_to_db_inst [$pin instance]] getLocation]
}
# Port registers
# As in the tree step and in sign-off, a port register is any register that
# a data input reaches through logic of any depth, or that starts a path to
# an output; the clock, reset, test_mode and scan_en inputs are left out.
# The three-level search that this replaced found 146 of the 680 registers
# that sign-off counts on core_clk (run top-route-5).
proc is_register {inst} {
  return [expr {![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"
                && [$inst findITerm GCLK] eq "NULL"}]
}
proc port_registers {} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(core_clk|axil_clk|scan_clk|core_rst_n|axil_rst_n|test_mode|scan_en)$} [get_name $port]]} {
      lappend data_inputs $port
    }
  }
  set registers {}
  foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![$pin is_top_level_port] && [is_register [sta::sta_to_db_inst [$pin instance]]]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  set pins {}
  foreach name [dict keys $registers] {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] != 1} {
      utl::error FLW 983 "no clock pin found for $name"
    }
    lappend pins $pin
  }
  return $pins
}

# Port register clock balance
# Sign-off bounds each clock's port registers within 5% of the period of
# their mean arrival, at every corner. The edit works at SS and aims at half
# of that: 2.5% of the period (23.5 ps on core_clk, 47.1 ps on axil_clk).
#
# Late registers. On top-eco-5 the W channel slice's 34 axil_clk port
# registers came 80 ps after the mean and two of them 153 ps after it, and
# lane_rst_n[4] 84 ps after the core_clk mean (run top-signoff-9). The W
# slice's clock ran from the tree's root in channel 3 up 115 um to a branch
# buffer in the band and back down to a repeater 4 um from the root. A pin
# on a late register's clock path (its own clock pin, or the input of a
# buffer or gate above it) takes its clock from a net further up the same
# branch, through non-inverting buffers alone, so that gates and phase stay
# as they are, and no more than 200 um from that net's driver. The pin
# must clock nothing but registers, gates of registers and buffers, and at
# least three quarters of the registers below it must be port registers (a
# trial without that share moved the trunk's first buffer past two of the
# tree builder's delay buffers for 6 late registers among 397). Of the
# moves that bring the latest register
# below the pin within the aim, the one with the least gain is made, else
# the one with the most, and each gains at least 10 ps; registers that it
# takes early are left to the early balance. The estimated arrival at the
# moved pin is the new driver's arrival, a wire of 0.1 ps an um and
# 0.0015 ps an um squared over the Manhattan distance (a distributed RC
# wire: the routed repeaters of top-eco-5 ran 18 ps over 80 um), and 22 ps
# for the leaf buffer that the leaves edit puts at a clock pin more than
# 25 um from its driver. The session has no extracted wire on a moved
# connection until the reroute, so the estimate is annotated on it. A
# buffer that a move leaves without a load is removed.
#
# Early registers take a delay buffer on their clock, a group per leaf net,
# for up to eight rounds.
proc clock_of {pin} {
  return [lindex [lmap found [get_property $pin clocks] {get_name $found}] 0]
}
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc clock_input {inst} {
  if {[is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# The clock path of a register from its clock pin upwards, through buffers
# and gates, as a list of input iterms
proc clock_path {iterm} {
  set path [list $iterm]
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return $path
    }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst] && ![is_gate $inst]} {
      return $path
    }
    set iterm [clock_input $inst]
    lappend path $iterm
  }
}

# The registers below a clock input pin, or "" when it clocks anything but
# registers, gates and buffers (the tree builder's dummy loads aside)
proc registers_below {iterm} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list [$inst getName]]
  }
  set found {}
  set nets [list [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_inst [$sink getInst]
      set output [$sink_inst findITerm Y]
      if {[is_register $sink_inst]} {
        lappend found [$sink_inst getName]
      } elseif {[is_clock_buffer $sink_inst]} {
        lappend nets [$output getNet]
      } elseif {[is_gate $sink_inst] && [$sink getMTerm] eq [[$sink_inst findITerm CLK] getMTerm]} {
        lappend nets [[$sink_inst findITerm GCLK] getNet]
      } elseif {$output ne "NULL" && [$output getNet] eq "NULL"} {
        continue
      } else {
        return ""
      }
    }
  }
  return $found
}

# The nets up the branch from a clock input through non-inverting buffers,
# each driven by a buffer, as {net driver_arrival_ps driver_x_um driver_y_um}.
# A gate's own output is no candidate: moving the W slice's second-level
# buffers onto its ICGx1 took that slice 118 ps late in a trial.
proc nets_up {iterm} {
  set found {}
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "" && [is_clock_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
      break
    }
    lassign [[$driver getInst] getLocation] x y
    lappend found [list $net [get_property [sta_pin $driver] arrival_max_rise] [um $x] [um $y]]
  }
  return $found
}

proc wire_delay {distance} {
  return [expr {0.1 * $distance + 0.0015 * $distance * $distance}]
}
proc distance_to {iterm x y} {
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  return [expr {abs([um $pin_x] - $x) + abs([um $pin_y] - $y)}]
}
proc estimated_arrival {iterm driver_arrival distance} {
  set leaf [expr {[[$iterm getMTerm] getName] eq "CLK" && $distance > 25.0 ? 22.0 : 0.0}]
  return [expr {$driver_arrival + [wire_delay $distance] + $leaf}]
}

# The moves made, as {instance pin net}; until the reroute the session
# reads a moved connection with the estimated wire, annotated on the
# connection from the new net's driver to the pin, or to the buffer that
# the leaves edit or the early balance put between them.
set ::clock_moves {}
proc annotate_moves {expect_leaf} {
  set block [ord::get_db_block]
  foreach move $::clock_moves {
    lassign $move inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    while {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ne $net_name} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} {
        break
      }
      set iterm [[$driver getInst] findITerm A]
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      utl::error FLW 985 "the move of $inst_name/$pin_name to $net_name was lost"
    }
    set driver [net_driver [$iterm getNet]]
    lassign [[$driver getInst] getLocation] x y
    set distance [distance_to $iterm [um $x] [um $y]]
    set delay [wire_delay $distance]
    if {$expect_leaf && [[$iterm getMTerm] getName] eq "CLK" && $distance > 25.0} {
      set delay [expr {$delay + 22.0}]
    }
    foreach corner {slow fast} {
      set_assigned_delay -scene $corner -net -from [sta_pin $driver] -to [sta_pin $iterm] $delay
    }
  }
}

# Removes a clock buffer that a move left without a load, and the buffers
# above it that this leaves without one; returns their count
proc remove_unloaded {inst} {
  set removed 0
  while {[is_clock_buffer $inst]} {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          return $removed
        }
      }
    }
    set input [[$inst findITerm A] getNet]
    eco_note "port skew: [$inst getName] removed, without a load"
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
    set driver [net_driver $input]
    if {$driver eq ""} {
      return $removed
    }
    set inst [$driver getInst]
  }
  return $removed
}

proc balance_ports {} {
  set delay_buffer BUFx4f_ASAP7_75t_SL
  set block [ord::get_db_block]
  set ports [port_registers]
  eco_note "[llength $ports] port registers"
  set moves 0
  set removed_buffers 0
  set skew_buffers 0
  foreach clock {core_clk axil_clk} {
    set bound [expr {0.025 * [get_property [get_clocks $clock] period]}]
    set pins {}
    foreach pin $ports {
      if {[clock_of $pin] eq $clock} {
        lappend pins $pin
      }
    }
    set arrivals {}
    set pin_of {}
    foreach pin $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      dict set arrivals $name [get_property $pin arrival_max_rise]
      dict set pin_of $name $pin
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [llength $pins]}]

    # Late, the latest first
    set late {}
    dict for {name arrival} $arrivals {
      if {$arrival > $mean + $bound} {
        lappend late [list $name $arrival]
      }
    }
    set moved {}
    set below_cache {}
    foreach entry [lsort -real -decreasing -index 1 $late] {
      lassign $entry name
      if {[dict exists $moved $name]} {
        continue
      }
      set best ""
      set best_enough 0
      foreach iterm [clock_path [sta::sta_to_db_pin [dict get $pin_of $name]]] {
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $below_cache $key]} {
          dict set below_cache $key [registers_below $iterm]
        }
        set below [dict get $below_cache $key]
        if {$below eq ""} {
          break
        }
        set late_below {}
        set ports_below 0
        foreach register $below {
          if {[dict exists $arrivals $register]} {
            incr ports_below
            if {[dict get $arrivals $register] > $mean + $bound && ![dict exists $moved $register]} {
              lappend late_below [expr {[dict get $arrivals $register] - $mean}]
            }
          }
        }
        if {[llength $late_below] == 0 || $ports_below < 0.75 * [llength $below]} {
          continue
        }
        set need [expr {max(10.0, [tcl::mathfunc::max {*}$late_below] - $bound)}]
        set arrival [get_property [sta_pin $iterm] arrival_max_rise]
        foreach candidate [nets_up $iterm] {
          lassign $candidate net driver_arrival driver_x driver_y
          set distance [distance_to $iterm $driver_x $driver_y]
          if {$distance > 200.0} {
            continue
          }
          set gain [expr {$arrival - [estimated_arrival $iterm $driver_arrival $distance]}]
          if {$gain < 10.0} {
            continue
          }
          # The smallest gain that brings the latest register in, else the
          # largest gain
          set enough [expr {$gain >= $need}]
          if {$best eq "" || ($enough && (!$best_enough || $gain < [lindex $best 2])) ||
              (!$enough && !$best_enough && $gain > [lindex $best 2])} {
            set best [list $iterm $net $gain $below $arrival]
            set best_enough $enough
          }
        }
      }
      if {$best eq ""} {
        eco_note [format "port skew: %s %.1f ps after the mean, no move found" $name [expr {[dict get $arrivals $name] - $mean}]]
        continue
      }
      lassign $best iterm net gain below arrival
      eco_note [format "port skew: %s/%s moved from %s to %s, %.1f ps estimated %.1f earlier, %d registers below" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName] [$net getName] \
        $arrival $gain [llength $below]]
      set old_driver [[net_driver [$iterm getNet]] getInst]
      $iterm disconnect
      $iterm connect $net
      lappend ::clock_moves [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
      incr removed_buffers [remove_unloaded $old_driver]
      incr moves
      foreach register $below {
        if {[dict exists $arrivals $register]} {
          dict set moved $register [expr {[dict get $arrivals $register] - $gain}]
        }
      }
      set below_cache {}
    }
    dict for {name predicted} $moved {
      eco_note [format "port skew: %s estimated %.1f ps from the mean" $name [expr {$predicted - $mean}]]
    }
    # Early, against the mean as it moves; registers below a move aim at a
    # quarter of the bound from the mean before the moves, since their move
    # took the mean with them (the W slice's 37 registers, 34 of the 111
    # ports, left the AR slice 75 ps after a mean 40 ps lower in trials
    # that aimed at the moving mean)
    set mean_before $mean
    for {set round 1} {$round <= 8} {incr round} {
      set early {}
      set count 0
      annotate_moves 1
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
      foreach pin $pins {
        set name [[sta::sta_to_db_inst [$pin instance]] getName]
        set aim [expr {[dict exists $moved $name] ? $mean_before - $bound / 4.0 : $mean - $bound}]
        if {[get_property $pin arrival_max_rise] < $aim} {
          dict lappend early [get_full_name [$pin net]] $pin
          incr count
        }
      }
      eco_note [format "port skew %s round %d: mean %.1f ps, %d registers over %.1f ps early" \
        $clock $round $mean $count $bound]
      if {$count == 0} {
        break
      }
      dict for {net early_pins} $early {
        set sx 0.0
        set sy 0.0
        foreach pin $early_pins {
          lassign [location_of $pin] x y
          set sx [expr {$sx + [um $x]}]
          set sy [expr {$sy + [um $y]}]
        }
        set n [llength $early_pins]
        set name [eco_name skew]
        insert_buffer -buffer_cell $delay_buffer -load_pins $early_pins \
          -location [list [expr {$sx / $n}] [expr {$sy / $n}]] -buffer_name $name -net_name ${name}_net
        incr skew_buffers
      }
    }
  }
  foreach clock {core_clk axil_clk} {
    set arrivals {}
    foreach pin $ports {
      if {[clock_of $pin] eq $clock} {
        lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    eco_note [format "port skew %s after the edit, with the moves' estimates: mean %.1f ps, %s %+.1f, %s %+.1f" \
      $clock $mean [lindex $arrivals 0 1] [expr {[lindex $arrivals 0 0] - $mean}] \
      [lindex $arrivals end 1] [expr {[lindex $arrivals end 0] - $mean}]]
  }
  eco_note "port skew: $moves clock pins moved up their branch, $removed_buffers buffers left\
    without a load removed, $skew_buffers delay buffers"
  record_figure eco_port_moves $moves
  record_figure eco_port_removed_buffers $removed_buffers
  record_figure eco_port_delay_buffers $skew_buffers
}

set eco_count 0
proc eco_name {kind} {
  incr ::eco_count
  return "eco_${kind}_$::eco_count"
}

set edits $::env(CQE_ECO_EDITS)
if {"ports" in $edits} {

  # Port registers behind gates
  # Sign-off also counts registers that reach a port through gates, and
  # u_gather/port_last, which drives quot_tlast through an AND gate, was 61 ps
  # early at SS after the first round (run top-eco-1).
  if {[catch balance_ports message]} {
    puts $::errorInfo
    utl::error FLW 984 "port balance: $message"
  }
  timing_line "after the port edits"
}

if {"slew" in $edits} {

  # Slew at test and clock inputs
  # repair_design leaves clock nets and case-analysis inputs alone, and after
  # the first round the scan clock's and test_mode's nets from their pins
  # still came in at up to 0.57 ns at SS (run top-eco-1). A port that drives
  # such a net gets a strong buffer at its pin, and a weaker buffer that
  # drives one is sized up in place.
  with_output_to_variable violators { report_check_types -max_slew -violators }
  set strong [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set ported {}
  set upsized {}
  foreach line [split $violators \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    set bterm ""
    foreach candidate [$net getBTerms] {
      if {[$candidate getIoType] eq "INPUT"} {
        set bterm $candidate
      }
    }
    if {$bterm ne ""} {
      set port [$bterm getName]
      if {$port ni $ported} {
        lappend ported $port
        set box [$bterm getBBox]
        set loads [lmap iterm [$net getITerms] {
          get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        set name [eco_name port]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $loads \
          -location [list [um [$box xMin]] [um [expr {[$box yMin] - 2 * [$strong getHeight]}]]] \
          -buffer_name $name -net_name ${name}_net
      }
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^BUFx([0-9]+)f?_} [[$driver getMaster] getName] -> drive]
          && $drive < 12 && [$driver getName] ni $upsized} {
        lappend upsized [$driver getName]
        replace_cell [get_cells [$driver getName]] BUFx12f_ASAP7_75t_SL
      }
    }
  }
  eco_note "ports buffered at the pin: [llength $ported] ($ported); buffers sized up: [llength $upsized]"

  # Long wires from small drivers
  # After the first round on top-route-6, three pins still read over
  # 0.32 ns at SS, each at the far end of a long wire from a small driver:
  # u_ar_slice/out_data[6]/SE at 0.455 ns, place8902/A at 0.433 ns and
  # deal_data[186]/D of deal stage 4 at 0.348 ns (run top-signoff-9).
  # repair_design reads no extracted wire on a net that it has built in
  # this session, and left them. A data input over the round's bound at SS, more than
  # 40 um from the cell that drives it, gets a repeater halfway along the
  # way, for it and the pins of its net within 20 um of it. The lanes' input
  # pins count too: their views carry no slew limit, but the lane was signed
  # off with a BUFx4 at each input, and 35 of them read over 320 ps at SS
  # on top-eco-6, up to 553.8 ps at lane 0's scan_in[1]. Distances run
  # between the pins' own shapes.
  # The bound is the round's (CQE_ECO_SLEW_BOUND, in ps; top.mk sets it per
  # round): 290 ps before a round whose wires are drawn again later, and
  # lower in the last round, since its full reroute moves a long net's slew
  # by up to 83 ps (eco1b on top-eco-8 took lane 1's scan_in[1] from 284.7
  # to 368.0 ps, run top-eco-8).
  if {![info exists ::env(CQE_ECO_SLEW_BOUND)] || ![string is double -strict $::env(CQE_ECO_SLEW_BOUND)]} {
    error "eco: the slew edit needs CQE_ECO_SLEW_BOUND in ps"
  }
  set slew_bound $::env(CQE_ECO_SLEW_BOUND)
  eco_note "slew edit: data inputs over $slew_bound ps at SS"
  set repeater_cell BUFx6f_ASAP7_75t_SL
  set repeated {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $slew_bound} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || [$net getName] in $repeated} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] driver_found driver_x driver_y
    if {!$found || !$driver_found || [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] <= 40.0} {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lassign [$other getAvgXY] other_found other_x other_y
        if {$other_found && [um [expr {abs($x - $other_x) + abs($y - $other_y)}]] <= 20.0} {
          lappend loads [sta_pin $other]
        }
      }
    }
    lappend repeated [$net getName]
    set name [eco_name repeater]
    eco_note [format "repeater %s for %d pins of %s, %.1f ps at %s, %.1f um from its driver" $name \
      [llength $loads] [$net getName] [get_property $pin slew_max] [get_full_name $pin] \
      [um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
    insert_buffer -buffer_cell $repeater_cell -load_pins $loads \
      -location [list [um [expr {($x + $driver_x) / 2.0}]] [um [expr {($y + $driver_y) / 2.0}]]] \
      -buffer_name $name -net_name ${name}_net
  }
  record_figure eco_slew_repeaters [llength $repeated]
  timing_line "after the slew edits"
}

if {"leaves" in $edits} {

  # Clock pin slew as routed
  # The tree step splits leaves on estimated slews and distances; here the
  # same rule (clock_leaves.tcl) reads the routed parasitics. On the
  # top-route-5 database, with the tree step's earlier x-only split, it
  # found 85 clock pins on 13 nets over 50 ps at SS (run top-route-5).
  source $::env(CQE_TOP_FLOW)/clock_leaves.tcl
  set leaf_pins [clock_leaf_pins $dbu 50.0 25.0]
  set leaf_buffers [split_clock_leaves $leaf_pins eco_leaf]
  annotate_moves 0
  eco_note "[llength [concat {*}[dict values $leaf_pins]]] clock pins over 50 ps at SS or 25 um\
    from their driver on [dict size $leaf_pins] nets: $leaf_buffers leaf buffers"
  record_figure eco_leaf_buffers $leaf_buffers
  timing_line "after the leaf edits"
}

# Slew, setup and hold
if {$mode eq "func"} {
  log_cmd repair_design -slew_margin 10 -verbose
  log_cmd repair_timing -setup -setup_margin 10 -verbose
}
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
timing_line after
set repair_report $::env(REPORTS_DIR)/5_eco_${mode}_repair.rpt
report_checks -path_delay max -group_path_count 20 -format end > $repair_report
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $repair_report

# Legalize the new, moved and resized cells alone
# A Vt swap keeps the footprint and counts as unchanged.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed_cells $name]} {
    lappend changed $inst
  } elseif {[regsub {_S?L$} [lindex [dict get $routed_cells $name] 0] {}] ne [regsub {_S?L$} $master {}] ||
             [lindex [dict get $routed_cells $name] 1] ne [$inst getLocation]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
dict for {name entry} $routed_cells {
  if {[$block findInst $name] eq "NULL"} {
    eco_note "removed by repair: $name"
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_note "[llength $changed] new or resized cells"
record_figure eco_${mode}_cells [llength $changed]

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_${mode}_congestion.rpt

# Wires of the changed nets
# A net whose pins changed, or whose cells were resized or moved, loses its
# wire and is routed again from its new guide; the rest keep theirs.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set dirty [expr {![dict exists $routed_nets [$net getName]] ||
                   [dict get $routed_nets [$net getName]] ne [net_signature $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [dict get $routed_cells [$inst getName]]
      if {[lindex $before 1] ne [$inst getLocation] ||
          [regsub {_S?L$} [lindex $before 0] {}] ne [regsub {_S?L$} [[$inst getMaster] getName] {}]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
eco_note "$rerouted nets lose their wires"
record_figure eco_${mode}_rerouted_nets $rerouted
write_db $output/5_eco.odb
