// Montgomery reduction of a carry-save product plus an addend, in three stages.
// With T = sum + carry (T < p^2) and p = 2^31 - 2^27 + 1, the result is
// (T * 2^-32 + addend) mod p, canonical. The quotient digit m = -T * p^-1 mod 2^32
// and the multiple m * p both reduce to shifts and adds because -p^-1 mod 2^32
// is 2^31 - 2^27 - 1, so no multiplier is needed here.

module montgomery_reduce (
  input  logic        clk,
  input  logic        advance,
  input  logic [61:0] sum,
  input  logic [61:0] carry,
  input  logic [30:0] addend,
  output logic [30:0] result
);

  localparam logic [33:0] MODULUS = 34'h0_7800_0001;
  localparam logic [33:0] TWICE_MODULUS = 34'h0_F000_0002;

  // stage 1: product and quotient digit
  // m = -(T_lo + (T_lo[4:0] << 27)) + (T_lo[0] << 31) mod 2^32. The two top
  // terms only touch bits 31:27, so they are folded into one 5-bit value.
  logic [61:0] product;
  logic [4:0]  low_bits;
  logic [4:0]  digit_top;
  logic [2:0][31:0] digit_rows;
  logic [1:0][31:0] digit_pair;
  logic [31:0] digit;

  prefix_adder #(.WIDTH(62)) u_product_adder (
    .x         (sum),
    .y         (carry),
    .carry_in  (1'b0),
    .total     (product),
    .carry_out ()
  );

  assign low_bits = sum[4:0] + carry[4:0];
  assign digit_top = {low_bits[0], 4'b0} - low_bits;
  assign digit_rows[0] = ~sum[31:0];
  assign digit_rows[1] = ~carry[31:0];
  assign digit_rows[2] = {digit_top, 25'b0, 2'b10};

  csa_layer #(.ROWS(3), .WIDTH(32)) u_digit_layer (.rows_in(digit_rows), .rows_out(digit_pair));

  prefix_adder #(.WIDTH(32)) u_digit_adder (
    .x         (digit_pair[0]),
    .y         (digit_pair[1]),
    .carry_in  (1'b0),
    .total     (digit),
    .carry_out ()
  );

  logic [29:0] product_high;
  logic        product_low_nonzero;
  logic [31:0] factor;
  logic [30:0] addend_1;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_high <= product[61:32];
      product_low_nonzero <= |product[31:0];
      factor <= digit;
      addend_1 <= addend;
    end
  end

  // stage 2: (T + m * p) / 2^32 + addend
  // m * p / 2^32 = floor((15 m + (m >> 27)) / 32), and the dropped low word of
  // T + m * p carries exactly one into the high word when T_lo is not zero.
  // The rows are weighted by 32 and the total shifted down by 5 at the end.
  logic [4:0][37:0] total_rows;
  logic [3:0][37:0] total_layer1;
  logic [2:0][37:0] total_layer2;
  logic [1:0][37:0] total_layer3;
  logic [37:0] total;

  assign total_rows[0] = {3'b0, product_high, 5'b00001};
  assign total_rows[1] = {2'b0, addend_1, 5'b0};
  assign total_rows[2] = {2'b0, factor, 4'b0};
  assign total_rows[3] = {6'b111111, ~factor};
  assign total_rows[4] = {32'b0, product_low_nonzero, factor[31:27]};

  csa_layer #(.ROWS(5), .WIDTH(38)) u_total_layer1 (.rows_in(total_rows),   .rows_out(total_layer1));
  csa_layer #(.ROWS(4), .WIDTH(38)) u_total_layer2 (.rows_in(total_layer1), .rows_out(total_layer2));
  csa_layer #(.ROWS(3), .WIDTH(38)) u_total_layer3 (.rows_in(total_layer2), .rows_out(total_layer3));

  prefix_adder #(.WIDTH(38)) u_total_adder (
    .x         (total_layer3[0]),
    .y         (total_layer3[1]),
    .carry_in  (1'b0),
    .total     (total),
    .carry_out ()
  );

  logic [32:0] partial;

  always_ff @(posedge clk) begin
    if (advance) begin
      partial <= total[37:5];
    end
  end

  // stage 3: bring below p
  // The partial result is below (p^2 / 2^32 + p) + p, which is under 3p.
  logic [33:0] less_modulus;
  logic [33:0] less_twice_modulus;

  prefix_adder #(.WIDTH(34)) u_less_modulus (
    .x         ({1'b0, partial}),
    .y         (~MODULUS),
    .carry_in  (1'b1),
    .total     (less_modulus),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(34)) u_less_twice_modulus (
    .x         ({1'b0, partial}),
    .y         (~TWICE_MODULUS),
    .carry_in  (1'b1),
    .total     (less_twice_modulus),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      if (!less_twice_modulus[33]) begin
        result <= less_twice_modulus[30:0];
      end else if (!less_modulus[33]) begin
        result <= less_modulus[30:0];
      end else begin
        result <= partial[30:0];
      end
    end
  end

endmodule
