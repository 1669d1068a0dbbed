# Bump map of the top and the keep-out it must avoid

# The keep-out is the block's one hard placement blockage.
proc keepout_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend found [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
  if {[llength $found] != 1} {
    utl::error FLW 930 "expected one hard blockage for the keep-out, found [llength $found]"
  }
  return [lindex $found 0]
}

# Bumps stand at CQE_BUMP_PITCH over the die, centred on it, with whole pads
# inside it, and alternate VDD and VSS like a chessboard. Those whose pad
# overlaps the keep-out feed the monitor and are left out. Each entry is
# {net x y column row}.
proc bump_origin {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch $::env(CQE_BUMP_PITCH)
  set size $::env(CQE_BUMP_SIZE)
  set origin {}
  foreach extent [list [$die dx] [$die dy]] {
    set length [expr {double($extent) / $dbu}]
    set count [expr {int(floor(($length - $size) / $pitch)) + 1}]
    lappend origin [expr {round(($length - ($count - 1) * $pitch) / 2.0 / 0.08) * 0.08}] $count
  }
  return $origin
}

proc core_bumps {} {
  lassign [bump_origin] x0 columns y0 rows
  lassign [keepout_box] kx1 ky1 kx2 ky2
  set pitch $::env(CQE_BUMP_PITCH)
  set half [expr {$::env(CQE_BUMP_SIZE) / 2.0}]
  set bumps {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + $column * $pitch}]
      set y [expr {$y0 + $row * $pitch}]
      if {$x + $half > $kx1 && $x - $half < $kx2 && $y + $half > $ky1 && $y - $half < $ky2} {
        continue
      }
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list $net $x $y $column $row]
    }
  }
  return $bumps
}
