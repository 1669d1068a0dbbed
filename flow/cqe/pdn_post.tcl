# Free M8 and M9 over the keep-out, then check the grid
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] in [list [[ord::get_db_tech] findLayer M8] [[ord::get_db_tech] findLayer M9]]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Only fixed instances count here: the lanes, taps and the grid itself.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
