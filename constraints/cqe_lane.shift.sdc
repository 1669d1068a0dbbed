# cqe_lane scan shift mode (ps, fF)

# scan_clk
# The top selects scan_clk onto the lane's clock pin in this mode.
set period 5000
create_clock -name scan_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan enable
# Shift holds scan_en high: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# Port environment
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
# The top's stage registers shift on scan_clk too, so every port keeps the
# functional split of half the period each side, with the same hold margins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set budget [expr {0.5 * $period}]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min -20 [all_outputs]
