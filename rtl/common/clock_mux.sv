// Two-input clock mux from ASAP7 kit cells

module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no mux cell, so an AND-OR with an inverted select does the
  // job. The select is static (test_mode), so the mux never switches while
  // either clock runs.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_0),
    .A2 (select_n),
    .B1 (clk_1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
