// One of the two 31 x 31 multipliers, three stages, full product out

module ext_multiplier (
  input  logic        clk,
  input  logic [30:0] multiplicand,
  input  logic [30:0] multiplier,
  output logic [61:0] product
);

  logic [61:0] product_sum;
  logic [61:0] product_carry;
  logic [61:0] resolved;

  carry_save_multiplier u_array (
    .clk          (clk),
    .advance      (1'b1),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .sum          (product_sum),
    .carry        (product_carry)
  );

  prefix_adder #(.WIDTH(62)) u_resolve (
    .x         (product_sum),
    .y         (product_carry),
    .carry_in  (1'b0),
    .total     (resolved),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    product <= resolved;
  end

endmodule
