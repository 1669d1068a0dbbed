# Top floorplan: lanes, keep-out and pins
source $::env(CQE_COMMON_FLOW)/report.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
# ORFS sources this file inside a proc, so what the procs below share is global.
set ::dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die dx]) / $::dbu}]
set ::die_height [expr {double([$die dy]) / $::dbu}]
set die_width $::die_width
set die_height $::die_height

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Lanes
# Copy l of the generate loop goes to column l, west to east, with its pins
# on the north edge against the band.
set lane_pitch $::env(CQE_LANE_PITCH)
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $::dbu}]
set margin $::env(CQE_EDGE_MARGIN)
set lane_count 0
set lane_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cqe_lane"} {
    continue
  }
  if {![regexp {gen_lane\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 921 "lane [$inst getName] is not a copy of gen_lane"
  }
  set x [expr {$margin + $index * $lane_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend lane_spans [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box xMax]) / $::dbu}]]
  set lane_height [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
  incr lane_count
}
if {$lane_count != $::env(CQE_LANES)} {
  utl::error FLW 922 "found $lane_count lanes, expected $::env(CQE_LANES)"
}
set band_bottom [expr {$core_bottom + $lane_height}]

# Channels and edge margins
# The top's logic belongs in the band, and only the AXI4-Lite bus climbs a
# channel, from the south pins to axil_regs. Rows beside the lanes are cut
# back to that channel, so that nothing else, not even a tap, is placed in
# the other channels or the edge margins. The AXI4-Lite channel gets a soft
# blockage, so that the placer keeps out of it while repair can still put
# the bus's buffers there.
set lane_spans [lsort -real -index 0 $lane_spans]
set axil_x1 [to_dbu [lindex $lane_spans $::env(CQE_AXIL_CHANNEL) 1]]
set axil_x2 [to_dbu [lindex $lane_spans [expr {$::env(CQE_AXIL_CHANNEL) + 1}] 0]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [to_dbu $band_bottom]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x1 [expr {[$box xMin] + int(ceil(double($axil_x1 - [$box xMin]) / $site_width)) * $site_width}]
  set sites [expr {($axil_x2 - $x1) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_axil $site $x1 $y $orient HORIZONTAL $sites $site_width
}
set axil_blockage [odb::dbBlockage_create $block $axil_x1 [to_dbu $core_bottom] $axil_x2 [to_dbu $band_bottom]]
$axil_blockage setSoft

# Keep-out for the process monitor and thermal sensor
# It is a hard placement blockage and a routing blockage on M1 to M7. The
# M8/M9 mesh stops at its edge too (pdn.tcl), while the monitor's own bumps
# above it stay free.
set keepout_size $::env(CQE_KEEPOUT)
set keepout_centre [expr {round($die_width / 3.0 / 0.216) * 0.216}]
set keepout_x1 [expr {$keepout_centre - $keepout_size / 2.0}]
set keepout_x2 [expr {$keepout_centre + $keepout_size / 2.0}]
set keepout_y1 [expr {$die_height - $keepout_size}]
set keepout_y2 $die_height
set keepout [odb::dbBlockage_create $block [to_dbu $keepout_x1] [to_dbu $keepout_y1] \
  [to_dbu $keepout_x2] [to_dbu $keepout_y2]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [to_dbu $keepout_x1] \
    [to_dbu $keepout_y1] [to_dbu $keepout_x2] [to_dbu $keepout_y2]
}

# Rows are cut back from the keep-out, so that no tap or rail lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [to_dbu $keepout_y1] || [$box xMax] <= [to_dbu $keepout_x1] ||
      [$box xMin] >= [to_dbu $keepout_x2]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set west_sites [expr {([to_dbu $keepout_x1] - [$box xMin]) / $site_width}]
  set east_x [expr {[$box xMin] + int(ceil(double([to_dbu $keepout_x2] - [$box xMin]) / $site_width)) * $site_width}]
  set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
  set west_x [$box xMin]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $west_x $y $orient HORIZONTAL $west_sites $site_width
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $site_width
  }
}
puts [format "Keep-out: %.3f to %.3f um by %.3f to %.3f um, %.3f um of band below it" \
  $keepout_x1 $keepout_x2 $keepout_y1 $keepout_y2 [expr {$keepout_y1 - $band_bottom}]]
record_figure keepout_passage_um [format %.3f [expr {$keepout_y1 - $band_bottom}]]

# Pins
# Each group is a row of pins in the order given, starting at a point on the
# edge and stepping along it. Positions land on the layer's tracks.
proc track {layer value} {
  set offsets {M4 0.012 M5 0.012 M7 0.016}
  set pitches {M4 0.048 M5 0.048 M7 0.064}
  set offset [dict get $offsets $layer]
  set pitch [dict get $pitches $layer]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    utl::error FLW 923 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc place_pin_row {names layers edge start step} {
  set position $start
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    set along [track $layer $position]
    switch $edge {
      west  { set location [list 0 $along]; set size {0.240 0.024} }
      east  { set location [list $::die_width $along]; set size {0.240 0.024} }
      south { set location [list $along 0]; set size {0.024 0.240} }
      north { set location [list $along $::die_height]; set size {0.024 0.240} }
    }
    if {$layer eq "M7"} {
      set size [lreplace $size [expr {$edge in {west east} ? 1 : 0}] [expr {$edge in {west east} ? 1 : 0}] 0.032]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr count
  }
  return $position
}

# Trace input on the west edge of the band, quotients on the east edge
set trace_pins [concat [port_bits trace_tdata*] [port_bits trace_tvalid] \
  [port_bits trace_tlast] [port_bits trace_tready]]
place_pin_row $trace_pins M4 west [expr {$band_bottom + 2.0}] 0.192
set quotient_pins [concat [port_bits quot_tdata*] [port_bits quot_tvalid] \
  [port_bits quot_tlast] [port_bits quot_tready]]
place_pin_row $quotient_pins M4 east [expr {$band_bottom + 2.0}] 0.192

# AXI4-Lite and irq on the south edge, in the mouth of the channel that
# leads up to axil_regs, alternating M5 and M7 so that both layers carry
# the bus up the channel.
set channel $::env(CQE_AXIL_CHANNEL)
set lane_width [expr {$lane_pitch - $::env(CQE_LANE_CHANNEL)}]
set channel_x1 [expr {$margin + $channel * $lane_pitch + $lane_width}]
set channel_x2 [expr {$margin + ($channel + 1) * $lane_pitch}]
set axil_pins [concat [port_bits axil_aw*] [port_bits axil_w*] [port_bits axil_b*] \
  [port_bits axil_ar*] [port_bits axil_r*] [port_bits irq]]
set axil_span [expr {[llength $axil_pins] * 0.096}]
place_pin_row $axil_pins {M5 M7} south \
  [expr {($channel_x1 + $channel_x2 - $axil_span) / 2.0}] 0.096

# Clocks near the middle of the north edge, then resets and test pins to the
# east of them. The keep-out is in the west third, so all stand clear of it.
set north_start [expr {$die_width / 2.0}]
set position [place_pin_row {core_clk axil_clk scan_clk} M5 north $north_start 2.016]
set position [place_pin_row {core_rst_n axil_rst_n test_mode scan_en} M5 north $position 0.960]
place_pin_row [concat [port_bits scan_in*] [port_bits scan_out*]] M5 north $position 0.192
