// Operand registers, Karatsuba pre-adds and the multiplier input select

module ext_operands (
  input  logic           clk,
  input  logic           grant,
  input  logic [123:0]   grant_value,
  input  logic [127:0]   read_data,        // challenge word, the cycle after the grant
  input  logic           run_term,
  input  logic           term_extension,
  input  logic [2:0]     term_slot,
  input  logic           row_end_first,
  input  logic           row_end_second,
  input  logic [30:0]    row_zinv,
  input  logic [3:0][30:0] residues,
  output logic [30:0]    first_multiplicand,
  output logic [30:0]    first_multiplier,
  output logic [30:0]    second_multiplicand,
  output logic [30:0]    second_multiplier
);

  // value held through the read cycle
  logic [123:0] value;
  logic         load;

  always_ff @(posedge clk) begin
    load <= grant;
    if (grant) begin
      value <= grant_value;
    end
  end

  // first-level pre-adds
  logic [3:0][30:0] a;
  logic [3:0][30:0] b;
  logic [30:0] a_low_sum;
  logic [30:0] a_high_sum;
  logic [30:0] a_cross_low;
  logic [30:0] a_cross_high;
  logic [30:0] b_low_sum;
  logic [30:0] b_high_sum;
  logic [30:0] b_cross_low;
  logic [30:0] b_cross_high;

  assign a = value;
  assign b = {read_data[126:96], read_data[94:64], read_data[62:32], read_data[30:0]};

  ext_modular_add u_a_low   (.x(a[0]), .y(a[1]), .total(a_low_sum));
  ext_modular_add u_a_high  (.x(a[2]), .y(a[3]), .total(a_high_sum));
  ext_modular_add u_a_cross0 (.x(a[0]), .y(a[2]), .total(a_cross_low));
  ext_modular_add u_a_cross1 (.x(a[1]), .y(a[3]), .total(a_cross_high));
  ext_modular_add u_b_low   (.x(b[0]), .y(b[1]), .total(b_low_sum));
  ext_modular_add u_b_high  (.x(b[2]), .y(b[3]), .total(b_high_sum));
  ext_modular_add u_b_cross0 (.x(b[0]), .y(b[2]), .total(b_cross_low));
  ext_modular_add u_b_cross1 (.x(b[1]), .y(b[3]), .total(b_cross_high));

  logic [3:0][30:0] term_a;
  logic [3:0][30:0] term_b;
  logic [30:0] term_a_low;
  logic [30:0] term_a_high;
  logic [30:0] term_a_cross_low;
  logic [30:0] term_a_cross_high;
  logic [30:0] term_b_low;
  logic [30:0] term_b_high;
  logic [30:0] term_b_cross_low;
  logic [30:0] term_b_cross_high;

  always_ff @(posedge clk) begin
    if (load) begin
      term_a <= a;
      term_b <= b;
      term_a_low <= a_low_sum;
      term_a_high <= a_high_sum;
      term_a_cross_low <= a_cross_low;
      term_a_cross_high <= a_cross_high;
      term_b_low <= b_low_sum;
      term_b_high <= b_high_sum;
      term_b_cross_low <= b_cross_low;
      term_b_cross_high <= b_cross_high;
    end
  end

  // second-level pre-adds for the last extension slot
  logic [30:0] a_middle;
  logic [30:0] b_middle;

  ext_modular_add u_a_middle (.x(term_a_cross_low), .y(term_a_cross_high), .total(a_middle));
  ext_modular_add u_b_middle (.x(term_b_cross_low), .y(term_b_cross_high), .total(b_middle));

  // slot select
  logic [30:0] next_first_multiplicand;
  logic [30:0] next_first_multiplier;
  logic [30:0] next_second_multiplicand;
  logic [30:0] next_second_multiplier;

  always_comb begin
    next_first_multiplicand = '0;
    next_first_multiplier = '0;
    next_second_multiplicand = '0;
    next_second_multiplier = '0;

    if (row_end_first) begin
      next_first_multiplicand = residues[0];
      next_first_multiplier = row_zinv;
      next_second_multiplicand = residues[1];
      next_second_multiplier = row_zinv;
    end else if (row_end_second) begin
      next_first_multiplicand = residues[2];
      next_first_multiplier = row_zinv;
      next_second_multiplicand = residues[3];
      next_second_multiplier = row_zinv;
    end else if (run_term && !term_extension) begin
      next_first_multiplicand = term_a[0];
      next_second_multiplicand = term_a[0];
      next_first_multiplier = term_slot[0] ? term_b[2] : term_b[0];
      next_second_multiplier = term_slot[0] ? term_b[3] : term_b[1];
    end else if (run_term) begin
      case (term_slot)
        3'd0: begin
          next_first_multiplicand = term_a[0];
          next_first_multiplier = term_b[0];
          next_second_multiplicand = term_a[2];
          next_second_multiplier = term_b[2];
        end
        3'd1: begin
          next_first_multiplicand = term_a[1];
          next_first_multiplier = term_b[1];
          next_second_multiplicand = term_a[3];
          next_second_multiplier = term_b[3];
        end
        3'd2: begin
          next_first_multiplicand = term_a_low;
          next_first_multiplier = term_b_low;
          next_second_multiplicand = term_a_high;
          next_second_multiplier = term_b_high;
        end
        3'd3: begin
          next_first_multiplicand = term_a_cross_low;
          next_first_multiplier = term_b_cross_low;
          next_second_multiplicand = term_a_cross_high;
          next_second_multiplier = term_b_cross_high;
        end
        default: begin
          next_first_multiplicand = a_middle;
          next_first_multiplier = b_middle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    first_multiplicand <= next_first_multiplicand;
    first_multiplier <= next_first_multiplier;
    second_multiplicand <= next_second_multiplicand;
    second_multiplier <= next_second_multiplier;
  end

endmodule
