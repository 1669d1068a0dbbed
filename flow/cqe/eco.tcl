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

# Port registers more than 25 ps ahead of the port registers' mean arrival
# take a delay buffer on their clock, a group per leaf net, for up to six
# rounds
proc balance_ports {} {
  set delay_buffer BUFx4f_ASAP7_75t_SL
  set ports [port_registers]
  eco_note "[llength $ports] port registers"
  set skew_buffers 0
  for {set round 1} {$round <= 6} {incr round} {
    set arrivals {}
    foreach pin $ports {
      if {"core_clk" ni [lmap found [get_property $pin clocks] {get_name $found}]} {
        continue
      }
      dict set arrivals $pin [get_property $pin arrival_max_rise]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set early {}
    dict for {pin arrival} $arrivals {
      if {$arrival < $mean - 25.0} {
        dict lappend early [get_full_name [$pin net]] $pin
      }
    }
    eco_note [format "port skew round %d: mean %.1f ps, %d registers over 25 ps early" \
      $round $mean [llength [concat {*}[dict values $early]]]]
    if {[dict size $early] == 0} {
      break
    }
    dict for {net pins} $early {
      set sx 0.0
      set sy 0.0
      foreach pin $pins {
        lassign [location_of $pin] x y
        set sx [expr {$sx + [um $x]}]
        set sy [expr {$sy + [um $y]}]
      }
      set n [llength $pins]
      set name [eco_name skew]
      insert_buffer -buffer_cell $delay_buffer -load_pins $pins \
        -location [list [expr {$sx / $n}] [expr {$sy / $n}]] -buffer_name $name -net_name ${name}_net
      incr skew_buffers
    }
  }
  eco_note "$skew_buffers delay buffers on port registers' clocks"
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
  balance_ports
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
