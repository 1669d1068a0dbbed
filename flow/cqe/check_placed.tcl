# Placed top: constraints in both modes, lanes, keep-out and supplies
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl
source $::env(CQE_TOP_FLOW)/bumps.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints
# Any warning while the SDC is read means a name that matches nothing.
set mode $::env(CQE_CHECK_MODE)
set sdc [expr {$mode eq "func" ? $::env(CQE_FUNC_SDC) : $::env(CQE_SHIFT_SDC)}]
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $sdc_log]
if {$unmatched} {
  lappend failures "$unmatched warnings while reading $sdc"
}
# check_setup with no option checks every kind: inputs and outputs without a
# delay, unclocked and multiply clocked registers, unconstrained endpoints,
# loops and generated clocks.
set setup_report $::env(REPORTS_DIR)/3_3_check_setup_$mode.txt
if {![check_setup -verbose > $setup_report]} {
  lappend failures "check_setup found problems, listed in $setup_report"
}

# Lanes
# Each copy is fixed in R0 inside the core on the M5 track grid, with its
# south edge on the core's edge and at most a channel to its neighbour.
set core [$block getCoreArea]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cqe_lane"} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != $::env(CQE_LANES)} {
  lappend failures "[llength $lanes] lanes placed, $::env(CQE_LANES) expected"
}
set columns {}
foreach inst $lanes {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "$name is in [$inst getOrient], not R0"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend failures "$name leaves the core"
  }
  if {[$box xMin] % round(0.048 * $dbu) || [$box yMin] != [$core yMin]} {
    lappend failures "$name at ([$box xMin], [$box yMin]) is off the lane grid"
  }
  lappend columns [list [$box xMin] [$box xMax] $name]
}
set columns [lsort -integer -index 0 $columns]
for {set index 1} {$index < [llength $columns]} {incr index} {
  lassign [lindex $columns [expr {$index - 1}]] west_x1 west_x2 west_name
  lassign [lindex $columns $index] east_x1 east_x2 east_name
  set channel [expr {double($east_x1 - $west_x2) / $dbu}]
  if {$channel <= 0 || $channel > $::env(CQE_LANE_CHANNEL)} {
    lappend failures [format "channel of %.3f um between %s and %s" $channel $west_name $east_name]
  }
}

# Keep-out
# place.tcl has moved off every cell that the global placer left over it.
lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set inside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $keepout_x1 * $dbu && [$box xMin] < $keepout_x2 * $dbu && [$box yMax] > $keepout_y1 * $dbu} {
    incr inside
  }
}
if {$inside} {
  lappend failures "$inside cells over the keep-out"
}

# Supplies
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend failures "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures $message
  }
}

# Scan chains
# Traced in shift mode only. Every scan flop is on exactly one chain, and
# every change of clock branch along a chain passes a lock-up latch on the
# branch of the flop before it.
if {$mode eq "shift"} {
  source $::env(CQE_COMMON_FLOW)/scan.tcl
  source $::env(CQE_TOP_FLOW)/scan_chains.tcl
  set scan_flops 0
  set lockups 0
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      incr scan_flops
    } elseif {[is_lockup_latch $inst]} {
      incr lockups
    }
  }

  set lengths {}
  set crossings 0
  set chained_lockups 0
  set chain_wire {}
  for {set chain 0} {$chain < $::env(CQE_SCAN_CHAINS)} {incr chain} {
    lassign [trace_branch_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] elements broken
    if {$broken ne ""} {
      lappend failures "scan chain $chain has $broken"
      continue
    }
    lappend chain_wire {*}[chain_nets $elements "scan_out\[$chain\]"]
    set length 0
    set before ""
    set before_branch ""
    set latch ""
    foreach inst $elements {
      if {[is_lockup_latch $inst]} {
        if {$latch ne "" || $before eq ""} {
          lappend failures "lock-up latch [$inst getName] does not follow a flop"
        }
        set latch $inst
        incr chained_lockups
        continue
      }
      incr length
      set branch [clock_branch $inst]
      if {$before ne "" && $branch ne $before_branch} {
        incr crossings
        if {$latch eq ""} {
          lappend failures "scan chain $chain passes from [$before getName] to [$inst getName] on another clock branch without a lock-up latch"
        } elseif {[clock_branch $latch] ne $before_branch} {
          lappend failures "lock-up latch [$latch getName] is not on the clock branch of [$before getName]"
        }
      } elseif {$latch ne ""} {
        lappend failures "lock-up latch [$latch getName] stands between two flops of one clock branch"
      }
      set before $inst
      set before_branch $branch
      set latch ""
    }
    if {$latch ne ""} {
      lappend failures "scan chain $chain ends on lock-up latch [$latch getName]"
    }
    lappend lengths $length
  }

  set chained [tcl::mathop::+ 0 {*}$lengths]
  if {$chained != $scan_flops} {
    lappend failures "$chained of $scan_flops scan flops are on the chains"
  }
  if {$chained_lockups != $lockups} {
    lappend failures "[expr {$lockups - $chained_lockups}] of $lockups lock-up latches are off the chains"
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2 * $::scan_cut_window} {
    lappend failures "scan chains of [join $lengths /] flops are out of balance"
  }
  puts "Scan: chains of [join $lengths /] flops, $crossings clock branch crossings, $chained_lockups lock-up latches, [format %.0f [wire_estimate $chain_wire]] um of chain wire"
}

# Figures
if {$mode eq "func"} {
  set band_bottom [expr {double([[[lindex $lanes 0] getBBox] yMax]) / $dbu}]
  set band_cells 0.0
  set band_rows 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] >= $band_bottom * $dbu} {
      set band_cells [expr {$band_cells + [master_area $master]}]
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $band_bottom * $dbu} {
      set band_rows [expr {$band_rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
  }
  record_figure top_cells [count_cells]
  record_figure top_cell_area_um2 [format %.1f [cell_area]]
  record_figure keepout_cells_placed $inside
  record_figure band_utilization_pct [format %.1f [expr {100.0 * $band_cells / $band_rows}]]
  record_figure placed_setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  record_figure placed_setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -format end
}

foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 940 "[llength $failures] placement checks failed in $mode mode"
}
puts "Placement checks passed in $mode mode"
