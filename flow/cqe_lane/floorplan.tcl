# Lane floorplan: scan swap, clock-gate test enables and the outline
source $::env(CQE_COMMON_FLOW)/scan.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl

record_figure synth_cells [count_cells]
record_figure synth_cell_area_um2 [format %.1f [cell_area]]

# Scan flops and test enables
# The swap comes before the outline is sized, so that the lane is sized on
# the scanned netlist.
set swapped [swap_scan_flops]
set gates [connect_test_enables scan_en]
puts "Scan: $swapped flops swapped, $gates clock gates on scan_en"
record_figure scan_flops $swapped
record_figure clock_gates $gates
record_figure scan_cells [count_cells]

# Outline
# The core holds the scanned cells with an allowance for the tree and repair
# (CQE_GROWTH), plus the macros, at 54% utilization:
#   A = (cells x growth + macros) / 0.54
# The plan's first allowance was 15%; runs lane-gds-1 and lane-final-2
# measured 11.6% and 9.2%, so config.mk sets 10%.
# The die puts the lanes side by side with 12 um channels under a 60 um band
# for the top, and is 1.6 times as wide as it is high:
#   8 w + 7 x 12 = 1.6 (h + 60),  w = A / h
# so 1.6 h^2 + (1.6 x 60 - 7 x 12) h - 8 A = 0. With the planned 17,100 um2
# this gives h = 289 um and w = 59 um, a die of about 557 x 349 um.
# The lane outline adds a margin around the core (below), which the solution
# takes into account. The core width is rounded to 0.432 um (sites, M3 and M5
# tracks) and its height to 2.16 um (two rows and the M4 tracks), so that the
# copies in the top stay on grid.
set cells [cell_area]
set macros [macro_area]
set utilization [expr {$::env(CQE_UTILIZATION) / 100.0}]
set area [expr {($cells * $::env(CQE_GROWTH) + $macros) / $utilization}]

# The margins keep the outer rails, their vias and the supply pins inside the
# lane, so that only the M6 straps reach its edge.
set margin_x 0.432
set margin_y 0.54

set lanes $::env(CQE_LANES)
set ratio $::env(CQE_DIE_RATIO)
set channel $::env(CQE_LANE_CHANNEL)
set linear [expr {$ratio * ($::env(CQE_TOP_BAND) + 2 * $margin_y) - ($lanes - 1) * $channel \
  - 2 * $lanes * $margin_x}]
set height [expr {(-$linear + sqrt($linear * $linear + 4 * $ratio * $lanes * $area)) / (2 * $ratio)}]
set height [expr {round($height / 2.16) * 2.16}]
set width [expr {round($area / $height / 0.432) * 0.432}]

set lane_width [expr {$width + 2 * $margin_x}]
set lane_height [expr {$height + 2 * $margin_y}]
set die_width [expr {$lanes * $lane_width + ($lanes - 1) * $channel}]
set die_height [expr {$lane_height + $::env(CQE_TOP_BAND)}]
set sized [expr {100 * ($cells * $::env(CQE_GROWTH) + $macros) / ($width * $height)}]
puts [format "Outline: scanned cells %.1f um2, macros %.1f um2, core needed %.1f um2" $cells $macros $area]
puts [format "Outline: core %.3f x %.3f um (%.1f um2, %.1f%% as sized), lane %.3f x %.3f um" \
  $width $height [expr {$width * $height}] $sized $lane_width $lane_height]
puts [format "Outline: die %.1f x %.1f um, ratio %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
record_figure scan_cell_area_um2 [format %.1f $cells]
record_figure sized_utilization_pct [format %.1f $sized]
record_figure lane_width_um [format %.3f $lane_width]
record_figure lane_height_um [format %.3f $lane_height]
record_figure die_width_um [format %.1f $die_width]
record_figure die_height_um [format %.1f $die_height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $lane_width $lane_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
