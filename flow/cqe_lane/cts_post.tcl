# Lane after the tree: SRAM clocks, port budgets, repair
source $::env(CQE_COMMON_FLOW)/scan.tcl
source $::env(CQE_LANE_TIMING_TCL)
set block [ord::get_db_block]

# Register tree leaves under a root net, through clock buffers but not gates
proc tree_leaves {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|INV)} [$master getName]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[is_register $master]} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc distance_to_driver {net x y} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  return inf
}

# SRAM clock pins onto the nearest leaf of the register tree
# The nearest leaf driver can be 80 um away where the registers beside a
# macro are all behind gates, so each pin gets a buffer of its own beside it
# to keep its slew down.
set buffer_master [[ord::get_db] findMaster $::env(CQE_SRAM_CLOCK_BUFFER)]
foreach {name root_name} $::cqe_sram_clocks {
  set iterm [[$block findInst $name] findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance inf
  foreach leaf [tree_leaves [$block findNet $root_name]] {
    set distance [distance_to_driver $leaf $x $y]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 940 "no register tree leaf under $root_name for $name"
  }

  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set local [odb::dbNet_create $block "${name}_clock"]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $local
  $iterm connect $local
  $buffer setLocation [expr {$x + 2 * [$buffer_master getHeight]}] [expr {$y - [$buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/clk on %s through %s, %.1f um from the leaf driver" $name [$best getName] \
    [$buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect

# Port budgets against the built tree
set ::clock_tree_built 1
source $::env(CQE_SDC_FILE)

# The flow leaves scan_en free so that the shift paths get hold repair, but
# it switches only between shift and capture, with the 5 ns scan clock on the
# lane's clock pin. A single core_clk period at the SE pins of the clock
# gates, which are clocked ahead of the registers, cost 8,000 endpoints of
# repair. Setup gets two periods and hold keeps its edge.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]
estimate_parasitics -placement
record_stage_timing cts_built

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
record_stage_timing cts
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/cts_skew.rpt
