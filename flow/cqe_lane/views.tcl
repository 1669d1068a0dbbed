# Lane timing view at one corner, in a session with that corner alone
# With several corners loaded, every view gets the slow clock-to-output.
set corner $::env(CQE_VIEW_CORNER)
set views $::env(CQE_VIEWS_DIR)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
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
set model_sdc $::env(OBJECTS_DIR)/cqe_lane_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $lines \n]
close $channel
read_sdc $model_sdc

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cqe_lane_$corner $views/cqe_lane_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cqe_lane.lef
}
