# Lane floorplan and scan rules, checked on the placed database (openroad)
#   CQE_ODB     placed lane database
#   CQE_CONFIG  the lane's flow settings (flow/cqe_lane/config.mk)
#   CQE_FIGURES figures recorded by the flow, with the scanned cell area

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc setting {name} {
  set channel [open $::env(CQE_CONFIG)]
  set text [read $channel]
  close $channel
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    fail "$name is not set in $::env(CQE_CONFIG)"
    return ""
  }
  return [string trim $value]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

read_db $::env(CQE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Routing layers: signals M1 to M6, supply pins on M6
set layers {M1 M2 M3 M4 M5 M6}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set layer [setting $name]
  if {$layer ni $layers} {
    fail "$name is $layer, outside M1 to M6"
  }
}
foreach layer [setting IO_PLACER_V] {
  if {$layer ni {M3 M5}} {
    fail "pins may use $layer, expected M3 and M5"
  }
}

# Ports
set signal_ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M6"} {
          fail "supply pin $name on $layer"
        }
      } else {
        if {$layer ni {M3 M5}} {
          fail "port $name on $layer"
        }
        if {[$box yMax] != [$die yMax]} {
          fail "port $name is not on the north edge"
        }
      }
    }
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "supply $supply has no pin"
  }
}
puts "Ports: $signal_ports signal ports, all checked"

# Macros: one column on the west edge, from the north, pins facing east
set column {
  u_trace/u_bank0/u_ram
  u_trace/u_bank1/u_ram
  u_evaluator/u_program/u_ram
  u_ext/u_challenge/u_ram
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != [llength $column]} {
  fail "[llength $macros] macros, expected [llength $column]"
}
set previous ""
foreach name $column {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is missing"
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "MY"} {
    fail "macro $name is [$inst getOrient], expected MY"
  }
  if {[$box xMin] != [$core xMin]} {
    fail "macro $name is not on the west edge of the core"
  }
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] || [$box xMax] > [$core xMax]} {
    fail "macro $name lies outside the core"
  }
  if {$previous ne "" && [$box yMax] > [$previous yMin]} {
    fail "macro $name is not below the one before it"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[[$iterm getBBox] xMax] != [$box xMax]} {
      fail "macro $name pin [[$iterm getMTerm] getName] does not face east"
      break
    }
  }
  set previous $box
}

# Utilization: the scanned cells with 15% for the tree and repair, plus the
# macros, at 54% of the core. The floorplan step records the scanned area.
set figures {}
set channel [open $::env(CQE_FIGURES)]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set figures {*}$line
  }
}
close $channel
set cells [dict get $figures scan_cell_area_um2]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set placed_area [expr {$placed_area + $size}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  }
}
set target [setting CQE_UTILIZATION]
set growth [setting CQE_GROWTH]
set sized [expr {100 * ($cells * $growth + $macro_area) / [area $core]}]
puts [format "Utilization: %.1f%% as sized (scanned cells %.1f um2 x %s + macros %.1f um2 over %.1f um2)" \
  $sized $cells $growth $macro_area [area $core]]
puts [format "Utilization: %.1f%% placed (cells, taps and macros)" [expr {100 * $placed_area / [area $core]}]]
if {abs($sized - $target) > 0.5} {
  fail [format "utilization as sized %.1f%% is not within half a point of %s%%" $sized $target]
}

# Die ratio with all lanes under the top's band
set lanes [setting CQE_LANES]
set die_width [expr {$lanes * [microns [$die dx]] + ($lanes - 1) * [setting CQE_LANE_CHANNEL]}]
set die_height [expr {[microns [$die dy]] + [setting CQE_TOP_BAND]}]
set ratio [expr {$die_width / $die_height}]
puts [format "Outline: lane %.3f x %.3f um, die %.1f x %.1f um, ratio %.3f" \
  [microns [$die dx]] [microns [$die dy]] $die_width $die_height $ratio]
if {abs($ratio - [setting CQE_DIE_RATIO]) > 0.02} {
  fail [format "die ratio %.3f" $ratio]
}

# Scan: every flop on one of four chains between its own ports
source [file join [file dirname [info script]] .. flow common scan.tcl]
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_scan_flop $inst]} {
    incr flops
  } elseif {![$master isBlock] && [is_register $master]} {
    fail "register [$inst getName] ([$master getName]) has no scan"
  }
}
set chains [setting CQE_SCAN_CHAINS]
if {$chains != 4} {
  fail "$chains scan chains, expected 4"
}
set chained 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [trace_scan_chain "scan_in\[$chain\]" "scan_out\[$chain\]"]
  if {$length <= 0} {
    fail "scan chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  }
  lappend lengths $length
  incr chained $length
}
if {$chained != $flops} {
  fail "$chained of $flops scan flops are on the chains"
}
puts "Scan: chains of [join $lengths /] flops"

# Clock gates open in shift
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    while {$net ne "NULL" && $net ne $enable} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set net "NULL"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      fail "clock gate [$inst getName] has SE off scan_en"
    }
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all rules met"
