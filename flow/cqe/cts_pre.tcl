# Lane gates leave the tree builder's sinks
# The builder would balance each lane's clock pin against the top's
# registers, or against its view's worst internal insertion (an SRAM pin),
# and both clock the lane's port registers far from the stages beside it.
# Each lane gate's clock input is joined to the trunk again once the tree is
# built.
set ::cqe_lane_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_clock_ctrl/gen_tap\\?\[([0-9]+)\\?\]\.u_lane_gate/} [$inst getName]] ||
      ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  lappend ::cqe_lane_gates [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "Clock: [expr {[llength $::cqe_lane_gates] / 2}] lane gates held out of the tree"

# Scan clock muxes
# The tree builder moves a clock's driving cell towards its sinks. It took
# the AXI4-Lite mux some 170 um down into channel 3, away from its clock,
# scan clock and test pins, which then reached it at up to 0.71 ns at SS
# (run top-route-2). Both muxes are held beside the pins, where placement
# put them, while the tree is built. cts_post.tcl frees them for repair.
source $::env(CQE_COMMON_FLOW)/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::cqe_held_muxes {}
set mux_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl/u_[a-z]+_mux/u_(mux|select_inv)$} [$inst getName] -> part]} {
    lappend mux_cells $inst
    if {$part eq "mux" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend ::cqe_held_muxes [$inst getName]
    }
  }
}
if {[llength $::cqe_held_muxes] != 2} {
  utl::error FLW 945 "expected the two scan clock muxes, found [llength $::cqe_held_muxes] to hold"
}

# Any input of the muxes and their select inverters whose driver is still
# more than 40 um away gets a repeater every 40 um along the way, the first
# at the driver, so that no stretch of the net is left to a weak driver or
# to the port alone (eco_repeater_13 saw 0.46 ns behind scan_clk's pin in
# run top-eco-2). The way runs along the driver's row, then up or down the
# load's column.
set repeater BUFx12f_ASAP7_75t_L
set step [expr {round(40.0 * $dbu)}]
set repeaters 0
foreach inst $mux_cells {
  lassign [$inst getLocation] load_x load_y
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      set box [[lindex [$net getBTerms] 0] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        utl::error FLW 946 "no driver for [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
    set across [expr {abs($load_x - $driver_x)}]
    set length [expr {$across + abs($load_y - $driver_y)}]
    set count [expr {$length > $step ? int(ceil(double($length) / $step)) : 0}]

    set target $iterm
    for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
      set along [expr {$k * $step}]
      if {$along <= $across} {
        set x [expr {$driver_x + ($load_x > $driver_x ? $along : -$along)}]
        set y $driver_y
      } else {
        set x $load_x
        set y [expr {$driver_y + ($load_y > $driver_y ? $along - $across : $across - $along)}]
      }
      set target_pin [get_pins "[[$target getInst] getName]/[[$target getMTerm] getName]"]
      insert_buffer -buffer_cell $repeater -load_pins $target_pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name mux_repeater -net_name mux_repeater_net
      set target [[net_driver [$target getNet]] getInst]
      set target [$target findITerm A]
      incr repeaters
    }
  }
}
global_connect
puts "Clock: [llength $::cqe_held_muxes] scan clock muxes held in place, $repeaters repeaters on their inputs"

# Clock gate registers kept together
# The tree builder splits a clock gate's registers into groups that lie
# further apart than its longest buffered wire (172.6 um here) and copies
# the gate for each group. It copied three AXI4-Lite gates, whose write
# address and data registers placement had pulled 170 um apart towards
# their loads (runs top-cts-14 to top-signoff-5); the copies' SE pins were
# left far from their drivers, and a copy is a state element that the RTL
# does not have. Registers are grouped as the builder does, at a 150 um gap
# for margin, and each register of a smaller group moves towards the
# nearest register of the largest, to 100 um from it, before the tree is
# built; detailed placement then legalizes them.
set gap [expr {150.0 * $dbu}]
set moved 0
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set master [$sink getMaster]
      if {$sink ne $inst && ![$master isBlock] && [$sink findITerm GCLK] eq "NULL" &&
          [$sink findITerm CLK] ne "NULL"} {
        lappend sinks $sink
      }
    }
  }
  set count [llength $sinks]
  if {$count < 2} {
    continue
  }
  # single-linkage groups by union-find
  set points {}
  foreach sink $sinks {
    lappend points [$sink getLocation]
  }
  set parent {}
  for {set i 0} {$i < $count} {incr i} {
    lappend parent $i
  }
  proc ::cqe_root {parent i} {
    while {[lindex $parent $i] != $i} {
      set i [lindex $parent $i]
    }
    return $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] xi yi
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $points $j] xj yj
      if {abs($xi - $xj) + abs($yi - $yj) <= $gap} {
        set ri [::cqe_root $parent $i]
        set rj [::cqe_root $parent $j]
        if {$ri != $rj} {
          lset parent $ri $rj
        }
      }
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    dict lappend groups [::cqe_root $parent $i] $i
  }
  if {[dict size $groups] < 2} {
    continue
  }
  set largest {}
  dict for {root members} $groups {
    if {[llength $members] > [llength $largest]} {
      set largest $members
    }
  }
  dict for {root members} $groups {
    if {$members eq $largest} {
      continue
    }
    foreach i $members {
      set sink [lindex $sinks $i]
      if {[$sink getPlacementStatus] in {FIRM LOCKED COVER}} {
        continue
      }
      # towards the nearest register of the largest group, to 100 um from it
      lassign [lindex $points $i] x y
      set nearest ""
      foreach j $largest {
        lassign [lindex $points $j] xj yj
        set distance [expr {abs($x - $xj) + abs($y - $yj)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $xj $yj]
        }
      }
      lassign $nearest distance xj yj
      set keep [expr {100.0 * $dbu / $distance}]
      $sink setLocation [expr {round($xj + ($x - $xj) * $keep)}] [expr {round($yj + ($y - $yj) * $keep)}]
      $sink setPlacementStatus PLACED
      incr moved
    }
  }
  incr gates_joined
  puts "Clock: [$inst getName] had [dict size $groups] register groups, [expr {$count - [llength $largest]}] registers moved towards the largest"
}
if {$moved} {
  detailed_placement
  check_placement -verbose
}
puts "Clock: $gates_joined clock gates with registers apart, $moved registers moved"

# Lane gate enables behind repair buffers
# placement gives each lane gate's enable inverter the register's QN at the
# tap, but repair_design then buffered that net for its far loads (the root
# enable and the gather gate's register) and left the inverter at the end of
# the chain: seven buffers out along the band and back, -80.5 ps at SS at
# global route on tap 0's lane gate (run top-cts-18). The inverter takes the
# register's output again, ahead of the buffers.
set rejoined 0
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_ctrl/gen_tap\\?\[([0-9]+)\\?\]\.u_lane_gate/} [$inst getName]] ||
      ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm ENA] getNet]]
  if {$driver eq "NULL"} {
    continue
  }
  set inverter [$driver getInst]
  set input [$inverter findITerm A]
  if {![string match INV* [[$inverter getMaster] getName]] || $input eq "NULL"} {
    continue
  }
  set source [net_driver [$input getNet]]
  if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
    continue
  }
  while {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    set source [net_driver [[[$source getInst] findITerm A] getNet]]
  }
  if {$source eq "NULL"} {
    continue
  }
  set old_net [$input getNet]
  $input disconnect
  $input connect [$source getNet]
  incr rejoined
  # the buffers that served the inverter alone go
  while {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set buffer [[lindex [$old_net getITerms] 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set before [[$buffer findITerm A] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $before
  }
}
puts "Clock: $rejoined lane gate enable inverters taken back ahead of repair buffers"
