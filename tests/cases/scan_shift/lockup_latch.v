module lockup_case (core_clk, scan_en, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input scan_en;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gated_clk;
  wire q0;
  wire q1;
  wire lockup0;
  wire q3;
  wire lockup1;
  wire q4;
  wire q5;
  wire tie;

  ICGx2_ASAP7_75t_L u_gate (.CLK(core_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L u_flop0 (.CLK(gated_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  SDFHx1_ASAP7_75t_L u_flop1 (.CLK(gated_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  DLLx1_ASAP7_75t_L u_lockup0 (.CLK(gated_clk), .D(q1), .Q(lockup0));
  SDFHx1_ASAP7_75t_L u_flop2 (.CLK(core_clk), .D(q1), .SE(scan_en), .SI(lockup0), .QN(scan_out[0]));

  // bad lock-up latch: its clock is tied high, so it never opens
  SDFHx1_ASAP7_75t_L u_flop3 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  TIEHIx1_ASAP7_75t_L u_tie (.H(tie));
  DLLx1_ASAP7_75t_L u_lockup1 (.CLK(tie), .D(q3), .Q(lockup1));
  SDFHx1_ASAP7_75t_L u_flop4 (.CLK(gated_clk), .D(q3), .SE(scan_en), .SI(lockup1), .QN(q4));
  SDFHx1_ASAP7_75t_L u_flop5 (.CLK(gated_clk), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
  BUFx2_ASAP7_75t_R u_buf (.A(q5), .Y(scan_out[1]));

  assign data_out = q5;
endmodule
