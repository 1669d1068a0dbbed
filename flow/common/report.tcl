# Figures and checks shared by the block flows

proc is_counted_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}}]
}

proc count_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_counted_cell $inst]} {
      incr count
    }
  }
  return $count
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_counted_cell $inst]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# Figures go to one file of "name value" lines; a rerun replaces its own.
proc record_figure {name value} {
  set path $::env(REPORTS_DIR)/figures.txt
  set figures {}
  if {[file exists $path]} {
    set channel [open $path]
    foreach line [split [read $channel] \n] {
      if {[llength $line] == 2} {
        dict set figures {*}$line
      }
    }
    close $channel
  }
  dict set figures $name $value
  set channel [open $path w]
  dict for {key entry} $figures {
    puts $channel "$key $entry"
  }
  close $channel
}

# Flow checks: each stops the stage with an error.

proc check_constrained {} {
  set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
  foreach problem $problems {
    puts "check_setup: [lindex $problem 0]"
    foreach object [lrange $problem 1 20] {
      puts "  $object"
    }
  }
  if {[llength $problems]} {
    utl::error FLW 910 "[llength $problems] timing setup problems, listed above"
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 911 "$open supply pins are not connected"
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getBTerms]] == 0} {
      utl::error FLW 912 "supply $name has no special net with a block pin"
    }
  }
}

# Paths that miss by more than a margin, one line per endpoint
proc report_failing_paths {path margin} {
  set channel [open $path w]
  puts $channel [format "%-60s %-60s %8s" startpoint endpoint "slack ps"]
  set count 0
  foreach timing_path [find_timing_paths -path_delay max -group_path_count 10000 \
                         -endpoint_path_count 1 -slack_max [expr {-$margin}]] {
    set start [get_full_name [get_property $timing_path startpoint]]
    set end [get_full_name [get_property $timing_path endpoint]]
    set slack [get_property $timing_path slack]
    puts $channel [format "%-60s %-60s %8.1f" $start $end $slack]
    incr count
  }
  close $channel
  return $count
}
