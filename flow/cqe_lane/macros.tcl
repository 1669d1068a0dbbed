# Lane macro column along the west edge, from the north
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# The column starts below a channel at the north edge, where the port
# registers of the pins above the column are placed.
set north_channel 8.64
set column {
  u_trace/u_bank0/u_ram
  u_trace/u_bank1/u_ram
  u_evaluator/u_program/u_ram
  u_ext/u_challenge/u_ram
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
if {[lsort $macros] ne [lsort $column]} {
  utl::error FLW 920 "lane macros are {$macros}, expected {$column}"
}

# Mirrored about the y axis, so that the pins on the macros' west edge face
# east into the logic. Tops are kept on the M4 track pitch. Abutted macros
# left the lowest M4 pin of one against the obstruction of the next (two
# spacing markers in run lane-gds-1), so two rows separate them.
set macro_gap 0.54
set top [expr {[$core yMax] / double($dbu) - $north_channel}]
foreach name $column {
  set inst [$block findInst $name]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set bottom [expr {floor(($top - $height) / 0.048) * 0.048}]
  place_macro -macro_name $name -location [list [expr {[$core xMin] / double($dbu)}] $bottom] \
    -orientation MY
  $inst setPlacementStatus FIRM
  set top [expr {$bottom - $macro_gap}]
}

# Legality
set boxes {}
foreach name $column {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 921 "$name lies outside the core"
  }
  if {[$inst getOrient] ne "MY"} {
    utl::error FLW 922 "$name is [$inst getOrient], not MY"
  }
  foreach other $boxes {
    lassign $other other_name xl yl xh yh
    if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
      utl::error FLW 923 "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "Macro %-28s %-16s at %8.3f %8.3f MY" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
