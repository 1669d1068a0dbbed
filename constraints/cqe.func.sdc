# cqe functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axil_clk
# The chip divides axil_clk by two from the source of core_clk and aligns its
# rising edges with every other core_clk edge at our pins. Its divider is
# outside the block, so there is no pin here to hang a generated clock on.
# We declare it as a second clock on the same time base instead and put it in
# no clock group: the timer then treats the two as synchronous and checks every
# transfer between them at the nearest pair of edges, 941 ps apart.
create_clock -name axil_clk -period 1882 -waveform {0 941} [get_ports axil_clk]
set_clock_uncertainty -setup 30 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# Mode
# Functional mode holds test_mode low, so the scan clock muxes pass core_clk
# and axil_clk.
set_case_analysis 0 [get_ports test_mode]

# Quotient coefficients are canonical and below 2^31, so every lane drives
# bit 31 of each coefficient from a tie cell and its timing view has no arc
# there. We declare those pins constant, or the gather registers that still
# carry the bits count as unconstrained endpoints.
set_case_analysis 0 [get_pins {gen_lane*/gath_data[31] gen_lane*/gath_data[63]
                               gen_lane*/gath_data[95] gen_lane*/gath_data[127]}]

# Sign-off also holds scan_en low, so that every clock gate follows its own
# enable and every scan flop takes its functional input. The flow leaves
# scan_en free, so that the chains' shift paths, timed here at core_clk, get
# hold repair as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axil_edge [at_mean_arrival axil_clk]

# Trace input, from the NTT engine across the die
set trace_inputs [get_ports {trace_tdata[*] trace_tvalid trace_tlast}]
set_input_delay {*}$core_edge -max 470 $trace_inputs
set_input_delay {*}$core_edge -min 0 $trace_inputs
set_output_delay {*}$core_edge -max 470 [get_ports trace_tready]
set_output_delay {*}$core_edge -min 0 [get_ports trace_tready]

# Quotient output, to the adjacent hash engine
set quotient_outputs [get_ports {quot_tdata[*] quot_tvalid quot_tlast}]
set_output_delay {*}$core_edge -max 376 $quotient_outputs
set_output_delay {*}$core_edge -min 0 $quotient_outputs
set_input_delay {*}$core_edge -max 376 [get_ports quot_tready]
set_input_delay {*}$core_edge -min 0 [get_ports quot_tready]

# AXI4-Lite and interrupt
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
                             axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
                             axil_rdata[*] axil_rresp[*] axil_rvalid irq}]
set_input_delay {*}$axil_edge -max 850 $axil_inputs
set_input_delay {*}$axil_edge -min 0 $axil_inputs
set_output_delay {*}$axil_edge -max 850 $axil_outputs
set_output_delay {*}$axil_edge -min 0 $axil_outputs

# Resets
# Both reset ports drive only the clear pins of their synchronizers, so they
# get a bound and no hold check. The core reset reaches the AXI4-Lite side
# through its own synchronizer and one more axil_clk register, so the slave
# sees it at an axil_clk edge. The AXI4-Lite synchronizer's output gates the
# slave's readies, valids and irq and reaches the D pins of the slave's
# registers directly, so an axil_rst_n drops those outputs at once.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$axil_edge 0 [get_ports axil_rst_n]
set_max_delay 1882 -ignore_clock_latency -from [get_ports axil_rst_n]
set_false_path -hold -from [get_ports axil_rst_n]

# Test ports
# scan_clk is idle in this mode and reaches only the deselected inputs of the
# scan clock muxes, so its budget is that of the other scan pins. test_mode
# and scan_en are static.
set_input_delay {*}$core_edge 0 [get_ports {test_mode scan_en}]
set_input_delay {*}$core_edge -max 470 [get_ports scan_clk]
set_input_delay {*}$core_edge -min 0 [get_ports scan_clk]

# The tester drives scan_in and samples scan_out only in shift mode. Here the
# chains' ends still reach flops and pins as far as lane 0, 400 um across the
# band, so both get 10% of the period outside the block instead of half.
set_input_delay {*}$core_edge -max 94 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max 94 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# Lock-up latches
# A chain that passes from an axil_clk branch to a core_clk branch, or back,
# does so through a lock-up latch clocked by the branch it leaves. Its Q
# reaches only the SI pin of the next flop in the chain, through repair
# buffers at most, and that flop takes D while scan_en is low, so these
# transfers carry no data in this mode. They keep a bound of one core_clk
# period and no hold check. In shift mode both branches run on scan_clk and
# the latches are timed there. The latches exist from placement on.
# The exceptions name the scan inputs on the other clock that the latches
# reach, sorted by the clock that opens the latch: a path search from or through the latches
# themselves did not finish in 15 minutes in a timing session with scan_en
# held low, where one to the scan inputs takes seconds.
set from_axil {}
set from_core {}
foreach latch [get_cells -quiet scan_lockup_*] {
  set name [get_full_name $latch]
  set latch_clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_full_name $clock}]
  foreach input [get_fanout -from [get_pins $name/Q] -endpoints_only -flat] {
    set flop [get_full_name [get_cells -of_objects $input]]
    set flop_clocks [lmap clock [get_property [get_pins $flop/CLK] clocks] {get_full_name $clock}]
    if {"axil_clk" in $latch_clocks && "core_clk" in $flop_clocks} {
      lappend from_axil $input
    } elseif {"core_clk" in $latch_clocks && "axil_clk" in $flop_clocks} {
      lappend from_core $input
    }
  }
}
if {[llength $from_axil]} {
  # scan inputs behind a lock-up latch of an axil_clk branch, on core_clk: one period
  set_max_delay 941 -ignore_clock_latency -from [get_clocks axil_clk] -to $from_axil
  # and no hold check, these scan inputs taking no data in this mode
  set_false_path -hold -from [get_clocks axil_clk] -to $from_axil
}
if {[llength $from_core]} {
  # scan inputs behind a lock-up latch of a core_clk branch, on axil_clk: one period
  set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $from_core
  # and no hold check, these scan inputs taking no data in this mode
  set_false_path -hold -from [get_clocks core_clk] -to $from_core
}
