# cqe top: clock leaf split, shared by the clock tree step and the ECO stage
#
# Sign-off bounds the slew at every clock pin at 60 ps at TT. A pin gets a
# buffer of its own group when its slew at SS is over 50 ps, or when it
# lies more than 25 um from its net's driver. On the routed top-route-5
# database every clock pin over 55 ps at TT lay more than 25 um from its
# driver, the worst at the end of 30 to 109 um of wire from a strong leaf
# buffer (11 ps at its output, up to 106 ps at the pin); 197 pins on 43
# nets were that far.
#
# The pins of a net are grouped in cells of 24 by 24 um, at most ten pins a
# group, and each group gets a buffer at its centre. An earlier split that
# grouped pins by x alone gave one buffer to a lock-up latch and five
# registers in a column 142 um tall.

set ::clock_leaf_buffer BUFx6f_ASAP7_75t_L

# Register, latch and gate clock pins to split, as a dict from a net name to
# a list of {pin x y} in um
proc clock_leaf_pins {dbu slew_ps distance_um} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    lassign [$inst getLocation] x y
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set far [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu) > $distance_um}]
      }
    }
    if {$far || [get_property $pin slew_max] > $slew_ps} {
      dict lappend found [$net getName] [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  return $found
}

# Buffers for the pins found, named name_prefix with a number; returns
# their count
proc split_clock_leaves {pins name_prefix} {
  set groups {}
  dict for {net entries} $pins {
    foreach entry $entries {
      lassign $entry pin x y
      dict lappend groups [list $net [expr {int($x / 24.0)}] [expr {int($y / 24.0)}]] $entry
    }
  }
  set buffers 0
  dict for {key entries} $groups {
    set entries [lsort -real -index 1 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first 10} {
      set group [lrange $entries $first [expr {$first + 9}]]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $::clock_leaf_buffer -load_pins [lmap entry $group {lindex $entry 0}] \
        -location [list $x $y] -buffer_name $name_prefix -net_name ${name_prefix}_net
      incr buffers
    }
  }
  return $buffers
}
