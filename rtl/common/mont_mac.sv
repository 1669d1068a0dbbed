// Pipelined multiply-add over GF(p): result = a * b * 2^-32 + c mod p

module mont_mac (
  input  logic        clk,
  input  logic        advance,
  input  logic [30:0] a,
  input  logic [30:0] b,
  input  logic [30:0] c,
  output logic [30:0] result
);

  localparam int LATENCY = 5;

  logic [61:0] product_sum;
  logic [61:0] product_carry;

  carry_save_multiplier u_multiplier (
    .clk          (clk),
    .advance      (advance),
    .multiplicand (a),
    .multiplier   (b),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  // addend follows the two multiplier stages
  logic [30:0] addend_1;
  logic [30:0] addend_2;

  always_ff @(posedge clk) begin
    if (advance) begin
      addend_1 <= c;
      addend_2 <= addend_1;
    end
  end

  montgomery_reduce u_reduce (
    .clk     (clk),
    .advance (advance),
    .sum     (product_sum),
    .carry   (product_carry),
    .addend  (addend_2),
    .result  (result)
  );

endmodule
