# Scan insertion by odb: flop swap, clock-gate test enables, chain stitching

proc scan_flop_for {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc is_register {master} {
  set name [$master getName]
  return [regexp {^(DFF|SDF|DHL|DLL)} $name]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# A plain flop is rebuilt as its scan twin under the same name. swapMaster
# refuses masters with different pins, so the instance is recreated.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master] || [is_scan_flop $inst]} {
      continue
    }
    set scan_name [scan_flop_for [$master getName]]
    if {$scan_name eq ""} {
      utl::error FLW 901 "[$inst getName] ([$master getName]) has no scan twin"
    }
    set scan_master [$db findMaster $scan_name]

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }
  return $swapped
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 902 "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc remove_idle_tie {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
    return
  }
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
}

# Every clock gate whose SE was tied low in synthesis gets the scan enable.
proc connect_test_enables {enable_port} {
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set connected 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL"} {
      $se connect $enable
      incr connected
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $se disconnect
    $se connect $enable
    remove_idle_tie $net
    incr connected
  }
  return $connected
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains by location. The flops are cut into as many columns as chains, with
# equal counts. Each chain runs south down the west half of its column and
# back north up the east half, so that both ends sit at the north edge where
# scan_in and scan_out are.
proc stitch_scan_chains {chains enable_port in_port out_port} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lassign [centre $inst] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if {$total < $chains} {
    utl::error FLW 903 "only $total scan flops for $chains chains"
  }
  set flops [lsort -integer -index 1 $flops]
  set enable [port_net $enable_port]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $column $half end]]

    set previous [port_net "$in_port\[$chain\]"]
    foreach entry [concat $down $up] {
      set inst [lindex $entry 0]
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
    }

    # scan_out is tied low in the RTL: drop the tie and join the port to the
    # last flop's output.
    set out [[ord::get_db_block] findBTerm "$out_port\[$chain\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
      $out disconnect
      remove_idle_tie $tied
    }
    $out connect $previous
    lappend lengths [llength $column]
  }
  return $lengths
}

# The next flop or the scan_out port after a net, through any buffers
proc scan_successor {net out_port} {
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $out_port} {
          return port
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          return $inst
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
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
  return ""
}

# Flops from a scan_in port to its scan_out port, or -1 for a broken chain
proc trace_scan_chain {in_port out_port} {
  set net [[[ord::get_db_block] findBTerm $in_port] getNet]
  set length 0
  while {$net ne "NULL"} {
    set next [scan_successor $net $out_port]
    if {$next eq "port"} {
      return $length
    }
    if {$next eq "" || $length > 100000} {
      return -1
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  return -1
}
