# Early static drop of the top's grid on the placed design, fed at the bumps
# The figure is an estimate: the lanes count at a fixed power each, the top's
# own cells at the timer's default activity, and no wire is routed yet.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 have no resistance in the platform (PSM-0021 without these).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
estimate_parasitics -placement

# Each lane draws its full-load power (CQE_LANE_MW).
set lane_mw $::env(CQE_LANE_MW)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cqe_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_mw * 1e-3}]
  }
}

# Feed points from the sign-off configuration, each a 1 um source on the M9
# strap under a core bump
set channel [open $::env(CQE_FEEDS)]
set points {VDD {} VSS {}}
set net ""
foreach line [split [read $channel] \n] {
  if {[regexp {^sources\.(VDD|VSS)} $line -> net]} {
    continue
  }
  if {$net ne "" && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
    dict lappend points $net [list $x $y]
  }
}
close $channel

set supply 0.7
set reports $::env(REPORTS_DIR)
foreach net {VDD VSS} {
  if {![llength [dict get $points $net]]} {
    utl::error FLW 960 "no feed points for $net in $::env(CQE_FEEDS)"
  }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set sources [open $reports/ir_early_$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $sources "[join $point ,],1.0,$voltage"
  }
  close $sources
  set_pdnsim_net_voltage -net $net -voltage $voltage
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $reports/ir_early_$net.vsrc -voltage_file $reports/ir_early_$net.csv
  set result [utl::teeStringEnd]
  regexp {Percentage drop\s*:\s*([0-9.]+)} $result -> drop
  record_figure ir_early_${net}_drop_pct $drop
  puts "IR: $net fed at [llength [dict get $points $net]] points, worst drop $drop%"
}
