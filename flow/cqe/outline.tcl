# Top outline from the lane's abstract
# The lanes stand side by side on the south edge with a channel between each
# pair and a margin at the west and east edges. The band for the top's own
# logic runs along the north edge over all of them, and its height is what is
# left once the die is 1.6 times as wide as it is high:
#   W = L x w + (L - 1) x c + 2 m,  H = W / 1.6,  band = H - h - 1.08
# With the routed lane of 95.472 x 335.88 um, six lanes at a pitch of
# 107.136 um (channels of 11.664 um) and 3.024 um margins this gives a die of
# 637.2 x 397.44 um and a band of 60.48 um.
source $::env(CQE_COMMON_FLOW)/report.tcl

set lane_master ""
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getName] eq "cqe_lane"} {
      set lane_master $master
    }
  }
}
if {$lane_master eq ""} {
  utl::error FLW 920 "no cqe_lane abstract is loaded"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

set lanes $::env(CQE_LANES)
set channel $::env(CQE_LANE_CHANNEL)
set margin $::env(CQE_EDGE_MARGIN)
# The lane pitch is kept on a 0.432 um grid, the least multiple of the M5
# track pitch (0.048) and the site width (0.054). place_macro snaps a lane to
# the sites, and only on this grid do all copies keep their pins on the top's
# tracks and equal channels. The channel can only shrink by that.
set lane_pitch [expr {floor(($lane_width + $channel) / 0.432 + 1e-6) * 0.432}]
set die_width [expr {($lanes - 1) * $lane_pitch + $lane_width + 2 * $margin}]
# Height is rounded to 2.16 um (eight rows and the M4 tracks). The lanes
# stand on the core's south edge, 1.08 um inside the die.
set die_height [expr {round($die_width / $::env(CQE_DIE_RATIO) / 2.16) * 2.16}]
set band [expr {$die_height - $lane_height - 1.08}]

puts [format "Outline: lane %.3f x %.3f um, die %.3f x %.3f um, ratio %.3f, band %.3f um" \
  $lane_width $lane_height $die_width $die_height [expr {$die_width / $die_height}] $band]
record_figure lane_width_um [format %.3f $lane_width]
record_figure lane_height_um [format %.3f $lane_height]
record_figure die_width_um [format %.3f $die_width]
record_figure die_height_um [format %.3f $die_height]
record_figure die_ratio [format %.3f [expr {$die_width / $die_height}]]
record_figure band_height_um [format %.3f $band]

set ::env(CQE_LANE_PITCH) $lane_pitch
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
# The rows stop 1.08 um inside the die, so that the pins on the edge never
# cut the first rail off from its straps.
set ::env(CORE_AREA) [format "1.080 1.080 %.3f %.3f" [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]]
