# Top timing view at one corner, in a session with that corner alone
# With several corners loaded, every view gets the slow clock-to-output.
set corner $::env(CQE_VIEW_CORNER)
set views $::env(CQE_VIEWS_DIR)
set platform_libs [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
set lane_lib [dict get [list slow $::env(CQE_LANE_LIB_SLOW) typical $::env(CQE_LANE_LIB_TYPICAL) \
  fast $::env(CQE_LANE_LIB_FAST)] $corner]
set driver_lib $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[dict get {slow SS typical TT fast FF} $corner]_nldm_220122.lib.gz
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env($platform_libs) [list $lane_lib $driver_lib]] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Final constraints without the port drivers, since write_timing_model
# counts a driver into every arc of the view.
set channel [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [lsearch -all -inline -not -glob [split [read $channel] \n] {set_driving_cell *}]
close $channel
# One file per corner, since the corners' sessions run side by side
set model_sdc $::env(OBJECTS_DIR)/cqe_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $model_sdc

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cqe_$corner $views/cqe_$corner.lib

# Abstract
# The chip places its process monitor and thermal sensor in the keep-out,
# so the abstract leaves it open on every layer. The bloated form would
# cover the whole outline, keep-out included, so each layer's shapes are
# written as they are, and the keep-out's own routing obstructions, which
# only kept our router out, are dropped in this session.
if {$corner eq "slow"} {
  source $::env(CQE_TOP_FLOW)/bumps.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [keepout_box] {expr {round($value * $dbu)}}] x1 y1 x2 y2
  set dropped 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= $x1 && [$box yMin] >= $y1 && [$box xMax] <= $x2 && [$box yMax] <= $y2} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }
  puts "Abstract: $dropped keep-out obstructions dropped"
  write_abstract_lef $views/cqe.lef
}
