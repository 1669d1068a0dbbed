// One layer of 3:2 carry-save compression over whole rows

module csa_layer #(
  parameter int ROWS = 3,
  parameter int WIDTH = 62,
  localparam int GROUPS = ROWS / 3,
  localparam int OUT_ROWS = 2 * GROUPS + ROWS % 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // Carries leaving the top bit are dropped. Callers size WIDTH so that the
  // true sum fits, which makes every dropped carry zero.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] x;
    logic [WIDTH-1:0] y;
    logic [WIDTH-1:0] z;
    logic [WIDTH-1:0] majority;

    assign x = rows_in[3*g];
    assign y = rows_in[3*g+1];
    assign z = rows_in[3*g+2];
    assign majority = (x & y) | (x & z) | (y & z);
    assign rows_out[2*g] = x ^ y ^ z;
    assign rows_out[2*g+1] = {majority[WIDTH-2:0], 1'b0};
  end

  // leftover rows
  for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
    assign rows_out[2*GROUPS+r] = rows_in[3*GROUPS+r];
  end

endmodule
