# Grid checks after pdngen
# Cells are not legalized yet, so the grid is checked without them; every
# supply pin must still be on its net.
source $::env(CQE_COMMON_FLOW)/report.tcl

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
