# Port buffers from buffer_ports join the grid like every other cell.
global_connect

# Cells over the keep-out
# The global placer treats the keep-out as density, not as a wall, and leaves
# a few dozen cells over it. Each is dropped straight down into the passage
# below, and detailed placement then spreads them. The M7 and M9 straps end
# at the keep-out, so the rows just under it are fed from the sides alone,
# and the early drop analysis found its worst point there. The cells are
# therefore dropped below that strip too (CQE_KEEPOUT_SHADOW).
source $::env(CQE_TOP_FLOW)/bumps.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_bottom [expr {round(($keepout_y1 - $::env(CQE_KEEPOUT_SHADOW)) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $keepout_x1 * $dbu || [$box xMin] >= $keepout_x2 * $dbu || [$box yMax] <= $keepout_bottom} {
    continue
  }
  $inst setLocation [$box xMin] [expr {$keepout_bottom - [$box getDY]}]
  incr moved
}
puts "Keep-out: $moved cells moved below it and its strip"

# Clock taps
# Each lane's gates and their enable registers go on the band just above the
# lane's clock pin, so that the lane gate drives a short stub and the
# occupancy gates start their branches beside the stages they clock. The
# scan clock mux and the root gate go under the clock pins. Detailed
# placement legalizes them where they are put.
proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set taps {}
set root_x 0
set root_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cqe_lane" && [regexp {gen_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} {
    lassign [centre_of [$inst findITerm core_clk]] x y
    dict set taps $lane [list $x [expr {[[$inst getBBox] yMax] + round(2.0 * $dbu)}]]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "core_clk"} {
    set box [$bterm getBBox]
    set root_x [$box xMin]
    set root_y [expr {[$box yMin] - round(4.0 * $dbu)}]
  }
}
set placed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  # Synthesis names the reset chain's stages after the lane_rst_n outputs.
  if {[regexp {^u_clock_ctrl/gen_tap\\?\[([0-9]+)\\?\]\.u_[a-z]+_gate/} $name -> lane] ||
      [regexp {^u_clock_ctrl/(lane_enable|gather_open|tap_hold|lane_rst_n)\\?\[([0-9]+)\\?\]} $name -> register lane]} {
    lassign [dict get $taps $lane] x y
  } elseif {[regexp {^u_clock_ctrl/(u_root_gate|u_core_mux|u_axil_mux|root_enable)} $name]} {
    set x $root_x
    set y $root_y
  } else {
    continue
  }
  $inst setLocation $x $y
  incr placed
}
puts "Clock: $placed gates and enable registers placed at the taps and the root"

# Trace stream control
# trace_tvalid arrives 470 ps into the cycle. Left to itself the placer put
# trace_rx's ready register 330 um east, next to the sequencer, which cost
# 150 ps of wire (run top-cts-6). The gates that the pin drives, up to four
# levels of gates (buffers not counted), and the registers that they end on
# (ready_q, accept_q and the queue's valid bits and write pointer) go next
# to the pin. The counters behind
# them stay where the placer put them: moving them as well took the core
# reset and the job's state across the band (run top-cts-8).
proc trace_cone {net depth} {
  set cone {}
  set frontier [list $net]
  for {set level 0} {$level < $depth && [llength $frontier]} {incr level} {
    set next {}
    for {set at 0} {$at < [llength $frontier]} {incr at} {
      set current [lindex $frontier $at]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set inside [expr {[string match u_trace_rx/* [$inst getName]] ||
                          [string match BUF* [[$inst getMaster] getName]]}]
        if {![$iterm isInputSignal] || !$inside || [dict exists $cone [$inst getName]]} {
          continue
        }
        dict set cone [$inst getName] $inst
        if {[is_register [$inst getMaster]]} {
          continue
        }
        # A buffer takes no level of its own: the port's and synthesis's
        # buffers had used up the three levels before the gates, so that
        # ready_q stood 320 um from the pin (-55.2 ps at global route in
        # run top-cts-19).
        set same_level [string match BUF* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            if {$same_level} {
              lappend frontier [$output getNet]
            } else {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $cone]
}

source $::env(CQE_COMMON_FLOW)/scan.tcl
set valid_box [[$block findBTerm trace_tvalid] getBBox]
set cone [trace_cone [[$block findBTerm trace_tvalid] getNet] 4]

# Where the cone goes: ready_q's next state reads the trace receiver's row
# and beat counters, which the placer puts beside the sequencer. With the
# cone at the pin, accept_q reached ready_q through the counters and back,
# 500 um of wire (-41.4 ps at SS at global route, run top-cts-22); left by
# the counters, the pin reached ready_q across 320 um (-55.2 ps, run
# top-cts-19). The cone therefore goes halfway between the pin and the
# centre of the receiver's other control registers.
set counters_x 0.0
set counters_y 0.0
set counters 0
set in_cone [lmap inst $cone {$inst getName}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_trace_rx/* $name] && ![string match *value* $name] &&
      [is_register [$inst getMaster]] && $name ni $in_cone} {
    lassign [$inst getLocation] x y
    set counters_x [expr {$counters_x + $x}]
    set counters_y [expr {$counters_y + $y}]
    incr counters
  }
}
if {$counters == 0} {
  utl::error FLW 950 "no trace receiver control register found"
}
set trace_x [expr {round(([$valid_box xMax] + $counters_x / $counters) / 2.0)}]
set trace_y [expr {round(([$valid_box yMin] + $counters_y / $counters) / 2.0)}]
foreach inst $cone {
  $inst setLocation $trace_x $trace_y
}
puts [format "Trace: %d cells of the trace_tvalid cone moved to (%.1f, %.1f) um, halfway to %d control registers" \
  [llength $cone] [expr {double($trace_x) / $dbu}] [expr {double($trace_y) / $dbu}] $counters]

# The gates between ready_q and the trace_tready pin go with the cone:
# left where the placer put them, 300 um east beside the sequencer, ready_q
# at the pin reached trace_tready through 500 um of wire (-110.0 ps at SS
# after the tree, run top-cts-20). Registers in that fan-in stay put.
proc gates_before {net depth} {
  set found {}
  set driver [net_driver $net]
  if {$driver eq "NULL" || $depth == 0} {
    return $found
  }
  set inst [$driver getInst]
  if {[is_register [$inst getMaster]] || [[$inst getMaster] isBlock]} {
    return $found
  }
  lappend found $inst
  set deeper [expr {[string match BUF* [[$inst getMaster] getName]] ? $depth : $depth - 1}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[gates_before [$iterm getNet] $deeper]
    }
  }
  return $found
}
set ready_gates [lsort -unique [gates_before [[$block findBTerm trace_tready] getNet] 2]]
foreach inst $ready_gates {
  $inst setLocation $trace_x $trace_y
}
puts "Trace: [llength $ready_gates] gates before trace_tready moved with the cone"

# Gate enables
# The placer left the enable logic of the outer taps' gates near the root,
# 250 um away (run top-cts-6). Each tap gate's enable driver, and the driver
# before it, go to the gate when they drive nothing else. Shared drivers
# such as the reset hold's stay put: moving those too put the hold count's
# fanout at one tap (run top-cts-9).
proc only_loads {net allowed} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $allowed} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set enable_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_ctrl/gen_tap\\?\[[0-9]+\\?\]\.u_[a-z]+_gate/} [$inst getName]] ||
      ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set owned [list [$inst getName]]
  set frontier [list [[$inst findITerm ENA] getNet]]
  for {set level 0} {$level < 2} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || ![only_loads $net $owned]} {
        continue
      }
      foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [is_register [$driver getMaster]] || [$driver isFixed]} {
          continue
        }
        $driver setLocation $gate_x $gate_y
        lappend owned [$driver getName]
        incr enable_cells
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
}
puts "Clock: $enable_cells enable cells moved to their tap gates"

# Stage gate enable cones
# A stage's request also feeds the root gate's enable, so its last gates
# stood between the stage and the root, and the tap 5 gather gate's enable
# crossed 200 um of band to get back (run top-cts-13, -283.5 ps at SS after
# the tree). A driver in a stage gate's enable cone that has a few other
# loads gets a copy beside the gate, which takes over the gate's side, up to
# three levels deep. Wide drivers such as the reset hold's stay shared.
set enable_copies 0
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_ctrl/gen_tap\\?\[[0-9]+\\?\]\.u_(deal|gather|cfg)_gate/} [$inst getName]] ||
      ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] gate_x gate_y
  set owned [list [$inst getName]]
  set frontier [list [[$inst findITerm ENA] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set output [net_driver $net]
      if {$output eq "NULL"} {
        continue
      }
      set driver [$output getInst]
      if {[is_register [$driver getMaster]] || [string match ICG* [[$driver getMaster] getName]]} {
        continue
      }
      set mine {}
      set others 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getInst] getName] in $owned} {
          lappend mine $iterm
        } else {
          incr others
        }
      }
      if {$others > 0} {
        if {$others > 3} {
          continue
        }
        set copy [odb::dbInst_create $block [$driver getMaster] "stage_enable_copy_$enable_copies"]
        set copy_net [odb::dbNet_create $block "stage_enable_copy_net_$enable_copies"]
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
          }
        }
        [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
        foreach iterm $mine {
          $iterm disconnect
          $iterm connect $copy_net
        }
        incr enable_copies
        set driver $copy
      }
      if {![$driver isFixed]} {
        $driver setLocation $gate_x $gate_y
        $driver setPlacementStatus PLACED
      }
      lappend owned [$driver getName]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
}
global_connect
puts "Clock: $enable_copies enable drivers copied beside their stage gates"

# Lane gate enables
# The enable register stands at its tap, but the inverter behind its QN also
# feeds the root enable and the gather gate's register, and it was placed
# between them, up to 100 um from the lane gate (run top-route-2, -135 ps at
# SS on the outer taps). Each lane gate gets a copy of that inverter of its
# own, beside it, fed from the register past any buffers that placement put
# on the way.
proc driver_behind_buffers {net} {
  set driver [net_driver $net]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

set lane_gates 0
set enable_copies 0
foreach inst [$block getInsts] {
  if {![regexp {^u_clock_ctrl/gen_tap\\?\[([0-9]+)\\?\]\.u_lane_gate/} [$inst getName] -> lane] ||
      ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr lane_gates
  set enable [$inst findITerm ENA]
  set net [$enable getNet]
  if {$net eq "NULL" || [driver_behind_buffers $net] eq "NULL"} {
    utl::error FLW 942 "lane gate [$inst getName] has no enable driver"
  }
  set driver [[driver_behind_buffers $net] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[is_register [$driver getMaster]] || [llength $inputs] != 1 ||
      ([[net_driver $net] getInst] eq $driver && [only_loads $net [list [$inst getName]]])} {
    continue
  }
  set source [[lindex $inputs 0] getNet]
  if {[driver_behind_buffers $source] ne "NULL"} {
    set source [[driver_behind_buffers $source] getNet]
  }

  set master [$driver getMaster]
  set copy [odb::dbInst_create $block $master "lane_enable_driver_$lane"]
  set copy_net [odb::dbNet_create $block "lane_enable_own_$lane"]
  [$copy findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $source
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  $enable disconnect
  $enable connect $copy_net
  lassign [$inst getLocation] gate_x gate_y
  $copy setLocation [expr {$gate_x - [$master getWidth]}] $gate_y
  $copy setPlacementStatus PLACED
  incr enable_copies
}
if {$lane_gates == 0} {
  utl::error FLW 943 "no lane gate found"
}
global_connect
puts "Clock: $enable_copies of $lane_gates lane gates on an enable driver of their own"

# Inputs under case analysis
# buffer_ports leaves out inputs that the SDC holds constant, so test_mode
# drove the scan clock muxes straight from its pin, and once the muxes had
# moved it reached them at 0.57 ns at SS (run top-eco-1). Such an input
# gets a strong buffer at its pin when it selects a clock or has many loads.
set static_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set static_inputs {}
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" ||
      [sta::pin_case_logic_value [sta::find_pin [$bterm getName]]] ni {0 1}} {
    continue
  }
  lappend static_inputs [$bterm getName]
  set selects_clock 0
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$other getMTerm] getName]"]
      if {$pin ne "NULL" && [$other isInputSignal] && [sta::is_clock $pin]} {
        set selects_clock 1
      }
    }
  }
  if {!$selects_clock && [llength [$net getITerms]] <= 8} {
    continue
  }

  set buffer [odb::dbInst_create $block $static_buffer "[$bterm getName]_pin_buffer"]
  set buffered_net [odb::dbNet_create $block "[$bterm getName]_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$static_buffer getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$static_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  lappend buffered [$bterm getName]
}
if {[llength $static_inputs] == 0} {
  utl::error FLW 944 "no input is held by case analysis: the functional SDC was not read"
}
global_connect
puts "Ports: [llength $static_inputs] inputs under case analysis ([join $static_inputs { }]), buffered at the pin: [join $buffered { }]"
