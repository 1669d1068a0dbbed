# cqe_lane functional mode (ps, fF)

# core_clk
set period 941
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en low in this mode. The flow leaves it free and
  # timed like any other input, so that the shift paths get hold repair too.
  set_case_analysis 0 [get_ports scan_en]
}

# Port environment
# Each port is driven by, or drives, a stage register of the top beside the lane.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they take 10% each way.
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram_256x128} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port budgets
# Every port is registered next to its pin, so the lane and the top each get
# half the period. The minimum input delay of 0 leaves the top's clock-to-output
# as hold margin. The output minimum of -20 keeps the lane's data 20 ps past the
# edge for the hold time and uncertainty of the top's capture register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set budget [expr {0.5 * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min -20 [all_outputs]
