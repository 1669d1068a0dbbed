// One coefficient of the row sum: Karatsuba combine and fold of the two
// products, then a carry-deferred add into a 72-bit two's-complement sum.
// Each product enters with a weight of 0, +-1 or +-11. The sum is kept as four
// 18-bit segments, and the carry out of each segment is added into the next
// segment one cycle later, so no carry travels further than 18 bits in a cycle.
// A close moves the updated sum to the closed register and clears the sum.

module ext_accumulator #(
  parameter bit ELEVEN_FIRST = 1'b1,
  parameter bit ELEVEN_SECOND = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [61:0] first_product,
  input  logic [61:0] second_product,
  input  logic [2:0]  first_weight,     // {eleven, negate, enable}
  input  logic [2:0]  second_weight,
  input  logic        close,
  output logic [71:0] closed_segments,
  output logic [2:0]  closed_carries
);

  localparam int SEGMENT = 18;
  localparam int FIRST_ROWS = ELEVEN_FIRST ? 3 : 1;
  localparam int SECOND_ROWS = ELEVEN_SECOND ? 3 : 1;
  localparam int ROWS = FIRST_ROWS + SECOND_ROWS + 2;

  logic [71:0] segments;
  logic [2:0]  carries;

  // weighted rows: P, and 2P and 8P when the weight is 11
  logic [ROWS-1:0][71:0] rows;
  logic [71:0] first_mask;
  logic [71:0] second_mask;
  logic [71:0] first_flip;
  logic [71:0] second_flip;
  logic [2:0]  first_correction;
  logic [2:0]  second_correction;

  assign first_mask = {72{first_weight[0]}};
  assign second_mask = {72{second_weight[0]}};
  assign first_flip = {72{first_weight[1]}};
  assign second_flip = {72{second_weight[1]}};
  assign rows[0] = (first_mask & {10'b0, first_product}) ^ first_flip;
  assign rows[FIRST_ROWS] = (second_mask & {10'b0, second_product}) ^ second_flip;

  if (ELEVEN_FIRST) begin : g_first_eleven
    logic [71:0] first_eleven_mask;

    assign first_eleven_mask = {72{first_weight[2]}};
    assign rows[1] = (first_eleven_mask & {9'b0, first_product, 1'b0}) ^ first_flip;
    assign rows[2] = (first_eleven_mask & {7'b0, first_product, 3'b0}) ^ first_flip;
    assign first_correction = first_weight[1] ? 3'd3 : 3'd0;
  end else begin : g_first_unit
    assign first_correction = {2'b0, first_weight[1]};
  end

  if (ELEVEN_SECOND) begin : g_second_eleven
    logic [71:0] second_eleven_mask;

    assign second_eleven_mask = {72{second_weight[2]}};
    assign rows[FIRST_ROWS+1] = (second_eleven_mask & {9'b0, second_product, 1'b0}) ^ second_flip;
    assign rows[FIRST_ROWS+2] = (second_eleven_mask & {7'b0, second_product, 3'b0}) ^ second_flip;
    assign second_correction = second_weight[1] ? 3'd3 : 3'd0;
  end else begin : g_second_unit
    assign second_correction = {2'b0, second_weight[1]};
  end

  // A negated row is its complement plus one. The ones of all negated rows
  // are gathered into one small row, which is why a weight of -11 counts 3.
  assign rows[ROWS-2] = {68'b0, {1'b0, first_correction} + {1'b0, second_correction}};
  assign rows[ROWS-1] = segments;

  // carry-save reduction to two rows
  logic [1:0][71:0] pair;

  ext_row_compressor #(.ROWS(ROWS), .WIDTH(72)) u_compressor (
    .rows_in  (rows),
    .rows_out (pair)
  );

  // segmented add, carries deferred by one cycle
  logic [71:0] next_segments;
  logic [3:0]  segment_carries;

  for (genvar s = 0; s < 4; s++) begin : g_segment
    logic carry_in;

    if (s == 0) begin : g_first
      assign carry_in = 1'b0;
    end else begin : g_next
      assign carry_in = carries[s-1];
    end

    prefix_adder #(.WIDTH(SEGMENT)) u_segment (
      .x         (pair[0][SEGMENT*s +: SEGMENT]),
      .y         (pair[1][SEGMENT*s +: SEGMENT]),
      .carry_in  (carry_in),
      .total     (next_segments[SEGMENT*s +: SEGMENT]),
      .carry_out (segment_carries[s])
    );
  end

  // The carry out of the top segment is dropped: the sum is kept mod 2^72.
  always_ff @(posedge clk) begin
    if (!rst_n || close) begin
      segments <= '0;
      carries <= '0;
    end else begin
      segments <= next_segments;
      carries <= segment_carries[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      closed_segments <= next_segments;
      closed_carries <= segment_carries[2:0];
    end
  end

endmodule
