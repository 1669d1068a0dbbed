# cqe scan shift mode (ps, fF)

# scan_clk
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Mode
# Shift mode holds test_mode high, so both scan clock muxes pass scan_clk to
# the core_clk and axil_clk trees.
set_case_analysis 1 [get_ports test_mode]

# Quotient coefficients are canonical and below 2^31, so every lane drives
# bit 31 of each coefficient from a tie cell and its timing view has no arc
# there. We declare those pins constant, or the gather registers that still
# carry the bits count as unconstrained endpoints.
set_case_analysis 0 [get_pins {gen_lane*/gath_data[31] gen_lane*/gath_data[63]
                               gen_lane*/gath_data[95] gen_lane*/gath_data[127]}]

# Sign-off also holds scan_en high, so that every clock gate is open and
# every scan flop takes its scan input. The flow leaves scan_en free, because
# OpenSTA passes no edge through a clock gate whose SE is held at 1 and would
# leave every gated register unclocked.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]

# Scan chains
# The tester drives and samples the chains at 200 MHz. It gets 40% of the
# period on each side.
set_input_delay {*}$scan_edge -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_edge -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_edge -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The neighbours shift on the same clock, so the functional ports keep their
# functional budgets, now against scan_clk.
set_input_delay {*}$scan_edge -max 470 [get_ports {trace_tdata[*] trace_tvalid trace_tlast}]
set_input_delay {*}$scan_edge -min 0 [get_ports {trace_tdata[*] trace_tvalid trace_tlast}]
set_output_delay {*}$scan_edge -max 470 [get_ports trace_tready]
set_output_delay {*}$scan_edge -min 0 [get_ports trace_tready]
set_output_delay {*}$scan_edge -max 376 [get_ports {quot_tdata[*] quot_tvalid quot_tlast}]
set_output_delay {*}$scan_edge -min 0 [get_ports {quot_tdata[*] quot_tvalid quot_tlast}]
set_input_delay {*}$scan_edge -max 376 [get_ports quot_tready]
set_input_delay {*}$scan_edge -min 0 [get_ports quot_tready]
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
                             axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
                             axil_rdata[*] axil_rresp[*] axil_rvalid irq}]
set_input_delay {*}$scan_edge -max 850 $axil_inputs
set_input_delay {*}$scan_edge -min 0 $axil_inputs
set_output_delay {*}$scan_edge -max 850 $axil_outputs
set_output_delay {*}$scan_edge -min 0 $axil_outputs

# Resets
# Both resets are asserted asynchronously and reach only the clear pins of
# their synchronizers, which shift too, so they keep their bound.
set_input_delay {*}$scan_edge 0 [get_ports {core_rst_n axil_rst_n}]
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 1882 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# Mode ports and idle clocks
# core_clk and axil_clk reach only the deselected inputs of the scan clock
# muxes in this mode, so their budget is that of the scan pins.
set_input_delay {*}$scan_edge 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$scan_edge -max 2000 [get_ports {core_clk axil_clk}]
set_input_delay {*}$scan_edge -min 0 [get_ports {core_clk axil_clk}]
