# Top power grid: band rails, lane stitching and the M8/M9 mesh under the bumps
source $::env(CQE_TOP_FLOW)/bumps.tcl

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh alignment
# Every bump column gets a VDD strap 2.5 um west of it and a VSS strap 2.5 um
# east of it on M9, repeated every 10 um, and every bump row the same on M8.
# Under each 16 um pad there are then two straps of its own net to feed.
# Stripe offsets run from the core's corner to the first (VDD) strap's centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [bump_origin] bump_x0 columns bump_y0 rows
set mesh_pitch 10.0
set mesh_width 2.0
set mesh_gap [expr {$mesh_pitch / 2.0 - $mesh_width}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set mesh_x_offset [expr {fmod($bump_x0 - 2.5 - $core_x + $mesh_pitch, $mesh_pitch)}]
set mesh_y_offset [expr {fmod($bump_y0 - 2.5 - $core_y + $mesh_pitch, $mesh_pitch)}]

# The mesh stops at the keep-out's edge. pdngen keeps its straps out of
# obstructions, so M8 and M9 are blocked there while the grid is built and
# freed again in pdn_post.tcl, which leaves those layers to the monitor.
set tech [ord::get_db_tech]
lassign [keepout_box] keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach layer {M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
    [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]
}

# Band, channels and margins
define_pdn_grid -name top -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 runs over the lanes too, where it meets their M6 straps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset $mesh_y_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
  -offset $mesh_x_offset

# Vias above M6 get a cut pitch, since pdngen's default arrays break the
# deck's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes
# A lane's supply pins are its M6 straps, which the top's M7 straps cross.
# The halo is smaller than the rows' (config.mk), so that the first row's
# rails both meet the band's M5 straps.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells cqe_lane \
  -halo "$::env(CQE_LANE_GRID_HALO_X) $::env(CQE_LANE_GRID_HALO_Y) $::env(CQE_LANE_GRID_HALO_X) $::env(CQE_LANE_GRID_HALO_Y)"
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
