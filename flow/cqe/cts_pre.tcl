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
