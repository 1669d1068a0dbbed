// Integrated clock gate from the ASAP7 kit

module clock_gate #(
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Only x2 and x4 are used: x2 for the occupancy gates, x4 at the band
  // root and for the lane gates, which drive a lane's clock pin.
  if (DRIVE >= 4) begin : gen_x4
    ICGx4_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : gen_x2
    ICGx2_ASAP7_75t_L u_icg (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end

endmodule
