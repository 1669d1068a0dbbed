# Top scan chains by clock branch, with lock-up latches between branches

set ::scan_lockup_master DLLx1_ASAP7_75t_L
set ::scan_cut_window 4

# A flop's branch is named by the nearest clock gate above it, one that
# synthesis inferred inside a unit as well as the clock control's own. The
# tree balances a gate's leaves against the ungated ones beside them only
# coarsely, and shift paths between the two missed hold by up to 60 ps
# after the tree (run top-cts-13). An ungated flop is named by the scan
# clock mux that drives its root.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      return [$gate getName]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      return [$gate getName]
    }
  }
  utl::error FLW 950 "[$inst getName] has no clock source"
}

proc is_lockup_latch {inst} {
  return [string match DLL* [[$inst getMaster] getName]]
}

# Stripes run down and up in turn. A width of sqrt(3A/N) makes the vertical
# runs about as long as the steps between neighbours, and an even count of
# stripes starts and ends the branch on its north side.
proc snake_order {flops} {
  set xs [lmap entry $flops {lindex $entry 1}]
  set ys [lmap entry $flops {lindex $entry 2}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set width_total [expr {[tcl::mathfunc::max {*}$xs] - $x_min + 1.0}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0}]
  set width [expr {sqrt(3.0 * $width_total * $height / [llength $flops])}]
  set stripes [expr {2 * max(1, round($width_total / $width / 2.0))}]
  set width [expr {$width_total / $stripes}]

  set keyed {}
  foreach entry $flops {
    set stripe [expr {min($stripes - 1, int(([lindex $entry 1] - $x_min) / $width))}]
    set y [lindex $entry 2]
    lappend keyed [list $stripe [expr {$stripe % 2 ? $y : -$y}] $entry]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

proc flop_distance {first second} {
  return [expr {abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2])}]
}

# Every scan flop as {inst x y branch}, the branches west to east by their
# mean x, each in snake order and turned round where that starts it nearer
# the end of the branch before.
proc branch_order {} {
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [centre $inst] x y
      set branch [clock_branch $inst]
      dict lappend branches $branch [list $inst $x $y $branch]
    }
  }
  set means {}
  dict for {branch flops} $branches {
    set sum 0.0
    foreach entry $flops {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    lappend means [list $branch [expr {$sum / [llength $flops]}]]
  }

  set order {}
  foreach item [lsort -real -index 1 $means] {
    set flops [snake_order [dict get $branches [lindex $item 0]]]
    if {[llength $order] && [flop_distance [lindex $order end] [lindex $flops end]] < [flop_distance [lindex $order end] [lindex $flops 0]]} {
      set flops [lreverse $flops]
    }
    lappend order {*}$flops
  }
  return [list [dict size $branches] $order]
}

# Cut points for equal chains. A branch boundary within the window of an
# even cut is taken instead, which saves that boundary its latch.
proc chain_cuts {order chains} {
  set total [llength $order]
  set cuts {0}
  for {set chain 1} {$chain < $chains} {incr chain} {
    set even [expr {$chain * $total / $chains}]
    set cut $even
    for {set offset 0} {$offset <= $::scan_cut_window} {incr offset} {
      set found 0
      foreach index [list [expr {$even - $offset}] [expr {$even + $offset}]] {
        if {[lindex $order $index 3] ne [lindex $order [expr {$index - 1}] 3]} {
          set cut $index
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
    lappend cuts $cut
  }
  lappend cuts $total
  return $cuts
}

proc insert_lockup {flop input name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup_master] $name]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  set box [$flop getBBox]
  $latch setOrient [$flop getOrient]
  $latch setLocation [$box xMax] [$box yMin]
  $latch setPlacementStatus PLACED
  return $output
}

# Returns the chain lengths, the count of branches and the count of latches.
proc stitch_branch_chains {chains enable_port in_port out_port} {
  lassign [branch_order] branch_count order
  if {[llength $order] < $chains} {
    utl::error FLW 951 "only [llength $order] scan flops for $chains chains"
  }
  set cuts [chain_cuts $order $chains]
  set enable [port_net $enable_port]
  set lengths {}
  set latches 0

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
    set previous [port_net "$in_port\[$chain\]"]
    set last_flop ""
    set last_branch ""
    set crossing 0
    foreach entry $members {
      lassign $entry inst x y branch
      if {$last_flop ne "" && $branch ne $last_branch} {
        set previous [insert_lockup $last_flop $previous "scan_lockup_${chain}_$crossing"]
        incr crossing
      }
      set si [$inst findITerm SI]
      set se [$inst findITerm SE]
      foreach iterm [list $si $se] {
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      $si connect $previous
      $se connect $enable
      set previous [output_net $inst QN]
      set last_flop $inst
      set last_branch $branch
    }

    # scan_out is tied low in the RTL, so the tie goes and the port joins
    # the last flop.
    set out [[ord::get_db_block] findBTerm "$out_port\[$chain\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
      remove_idle_tie $tied
    }
    $out connect $previous
    lappend lengths [llength $members]
    incr latches $crossing
  }
  return [list $lengths $branch_count $latches]
}

# The chain elements after a net, through buffers: SI of a scan flop or D of
# a lock-up latch, or "port" for the scan_out port.
proc chain_successors {net out_port} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} {
          lappend found port
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && [is_scan_flop $inst]) || ($pin eq "D" && [is_lockup_latch $inst])} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# The flops and latches from a scan_in port to its scan_out port. A chain
# that forks, stops or runs past the design's size ends with a reason.
proc trace_branch_chain {in_port out_port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  set limit [llength [$block getInsts]]
  set elements {}
  while {$net ne "NULL"} {
    set next [chain_successors $net $out_port]
    if {[llength $next] == 0} {
      return [list $elements "a break after [llength $elements] elements"]
    }
    if {[llength $next] > 1} {
      return [list $elements "a fork after [llength $elements] elements"]
    }
    if {$next eq "port"} {
      return [list $elements ""]
    }
    if {[llength $elements] > $limit} {
      return [list $elements "a loop"]
    }
    lappend elements $next
    set net [[$next findITerm [expr {[is_lockup_latch $next] ? "Q" : "QN"}]] getNet]
  }
  return [list $elements "an open output after [llength $elements] elements"]
}

# Half the perimeter of each net's pin box, summed in microns
proc wire_estimate {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0.0
  foreach net $nets {
    set points {}
    foreach iterm [$net getITerms] {
      lappend points [centre [$iterm getInst]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 2} {
      continue
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set total [expr {$total + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return [expr {$total / $dbu}]
}

# The nets that carry scan data: into each SI, each latch and each scan_out
proc chain_nets {elements out_port} {
  set nets {}
  foreach inst $elements {
    set pin [expr {[is_lockup_latch $inst] ? "D" : "SI"}]
    lappend nets [[$inst findITerm $pin] getNet]
  }
  lappend nets [[[ord::get_db_block] findBTerm $out_port] getNet]
  return $nets
}
