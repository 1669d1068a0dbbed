# Feed points for the IR check: the M9 straps under each core bump's pad
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CQE_TOP_FLOW)/bumps.tcl
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {$::env(CQE_BUMP_SIZE) / 2.0}]

# M9 straps of each net as {x1 y1 x2 y2} in um
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $name [list [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMax]) / $dbu}]]
    }
  }
}

# Each strap of the bump's own net that runs under the pad is fed at four
# points along its centre line, 4 um apart.
set points {VDD {} VSS {}}
set bump_map [open $::env(REPORTS_DIR)/bumps.csv w]
puts $bump_map "net,x_um,y_um,column,row,feed_points"
foreach bump [core_bumps] {
  lassign $bump net x y column row
  set fed 0
  foreach strap [dict get $straps $net] {
    lassign $strap x1 y1 x2 y2
    set centre [expr {($x1 + $x2) / 2.0}]
    if {$centre < $x - $half || $centre > $x + $half} {
      continue
    }
    foreach step {-6 -2 2 6} {
      set along [expr {$y + $step}]
      if {$along > $y1 && $along < $y2} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $along]
        incr fed
      }
    }
  }
  if {!$fed} {
    utl::error FLW 950 "the $net bump at ($x, $y) has no strap of its net under its pad"
  }
  puts $bump_map "$net,$x,$y,$column,$row,$fed"
}
close $bump_map

set output [open $::env(CQE_FEEDS_OUT) w]
puts $output "# Feed points for the IR check: M9 straps under each core bump of the top."
puts $output "# Written by flow/cqe/feed_points.tcl (make top-feeds) from the bump map and the grid."
puts $output "\[power\]"
foreach name {VDD VSS} {
  puts $output "sources.$name = \["
  puts $output "  [join [dict get $points $name] ",\n  "],"
  puts $output "\]"
}
close $output
puts "Feed points: [llength [dict get $points VDD]] on VDD, [llength [dict get $points VSS]] on VSS,\
  from [llength [core_bumps]] core bumps"
