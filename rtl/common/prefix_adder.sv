// Han-Carlson carry-propagate adder

module prefix_adder #(
  parameter int WIDTH = 32,
  localparam int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic             carry_in,
  output logic [WIDTH-1:0] total,
  output logic             carry_out
);

  logic [WIDTH-1:0] propagate;
  logic [LEVELS:0][WIDTH-1:0] group_generate;
  logic [LEVELS:0][WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] carry;

  // bit level, carry in folded into bit 0
  assign propagate = x ^ y;
  assign group_generate[0] = (x & y) | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
  assign group_propagate[0] = propagate;

  // Kogge-Stone over the odd bits only, spans 1, 2, 4 and so on. An odd bit
  // always reaches back to an odd bit, or to bit 0 on the first level.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i % 2 == 1 && i >= SPAN) begin : g_merge
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-SPAN]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-SPAN];
      end else begin : g_keep
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // even bits take the carry of the odd bit below them
  for (genvar i = 0; i < WIDTH; i++) begin : g_carry
    if (i % 2 == 0 && i > 0) begin : g_even
      assign carry[i] = group_generate[0][i] | (group_propagate[0][i] & group_generate[LEVELS][i-1]);
    end else begin : g_direct
      assign carry[i] = group_generate[LEVELS][i];
    end
  end

  // sum
  assign total = propagate ^ {carry[WIDTH-2:0], carry_in};
  assign carry_out = carry[WIDTH-1];

endmodule
