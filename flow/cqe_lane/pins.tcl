# Lane pins: all on the north edge, on M3 and M5
source $::env(CQE_COMMON_FLOW)/report.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

# Track budget
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set tracks 0
foreach layer_name $::env(IO_PLACER_V) {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set count [llength [$grid getGridX]]
  puts "Pins: $count $layer_name tracks across $width um"
  incr tracks $count
}
puts "Pins: $ports ports on $tracks vertical tracks"
record_figure ports $ports
record_figure pin_tracks $tracks

# Clock at the middle of the edge, under the top's lane tap. M5 takes wires
# of 24 nm or of 120 nm and more: a 48 nm pin had no access point for the
# top's router (run top-route-1), so the pin is as narrow as the others.
set pitch 0.048
set middle [expr {round($width / 2 / $pitch) * $pitch + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $middle [expr {[$die yMax] / double($dbu)}]] \
  -pin_size {0.024 0.384} -force_to_die_boundary

set_io_pin_constraint -region top:* -pin_names [get_ports *]
