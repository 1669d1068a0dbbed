// Row-end reduction of the four closed sums, one coefficient a cycle.
// Each closed sum is resolved to a signed 72-bit value V, then V mod p is
// formed by adding the residues 2^k mod p of its bits above bit 30, with
// (-2^71) mod p for the sign bit. That total is below 2^37, and one more pass
// over its top six bits leaves a value below 3p, from which p or 2p is taken.

module ext_reduce (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           start,            // the closed sums load this cycle
  input  logic [3:0][71:0] closed_segments,
  input  logic [3:0][2:0]  closed_carries,
  output logic [3:0][30:0] residues,      // canonical, coefficient j written j + 5 cycles after the close
  output logic           busy
);

  localparam logic [63:0] MODULUS = 64'h7800_0001;

  function automatic logic [30:0] power_residue(input int exponent);
    logic [63:0] value;
    value = 64'd1;
    for (int i = 0; i < exponent; i++) begin
      value = (value << 1) % MODULUS;
    end
    return value[30:0];
  endfunction

  // sequencing: coefficient j is resolved j + 1 cycles after the close
  logic [3:0] resolve_slots;
  logic [3:0][1:0] stage_index;
  logic [3:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_slots <= '0;
      stage_valid <= '0;
    end else begin
      resolve_slots <= start ? 4'b1111 : {1'b0, resolve_slots[3:1]};
      stage_valid <= {stage_valid[2:0], resolve_slots[0]};
    end
  end

  logic [1:0] resolve_index;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      resolve_index <= 2'd0;
    end else if (resolve_slots[0]) begin
      resolve_index <= resolve_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= {stage_index[2:0], resolve_index};
  end

  // stage 1: resolve the deferred carries
  logic [2:0]  carries;
  logic [71:0] carry_row;
  logic [71:0] resolved;
  logic [71:0] value;

  assign carries = closed_carries[resolve_index];
  assign carry_row = {17'b0, carries[2], 17'b0, carries[1], 17'b0, carries[0], 18'b0};

  prefix_adder #(.WIDTH(72)) u_resolve (
    .x         (closed_segments[resolve_index]),
    .y         (carry_row),
    .carry_in  (1'b0),
    .total     (resolved),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    value <= resolved;
  end

  // stage 2: residue rows, first four layers
  logic [41:0][36:0] residue_rows;

  assign residue_rows[0] = {6'b0, value[30:0]};

  for (genvar k = 31; k < 71; k++) begin : g_residue_row
    localparam logic [30:0] RESIDUE = power_residue(k);

    assign residue_rows[k-30] = {6'b0, RESIDUE & {31{value[k]}}};
  end

  localparam logic [30:0] SIGN_RESIDUE = 31'(MODULUS - 64'(power_residue(71)));

  assign residue_rows[41] = {6'b0, SIGN_RESIDUE & {31{value[71]}}};

  logic [27:0][36:0] residue_layer1;
  logic [18:0][36:0] residue_layer2;
  logic [12:0][36:0] residue_layer3;
  logic [8:0][36:0]  residue_layer4;
  logic [8:0][36:0]  residue_middle;

  csa_layer #(.ROWS(42), .WIDTH(37)) u_residue_layer1 (.rows_in(residue_rows),   .rows_out(residue_layer1));
  csa_layer #(.ROWS(28), .WIDTH(37)) u_residue_layer2 (.rows_in(residue_layer1), .rows_out(residue_layer2));
  csa_layer #(.ROWS(19), .WIDTH(37)) u_residue_layer3 (.rows_in(residue_layer2), .rows_out(residue_layer3));
  csa_layer #(.ROWS(13), .WIDTH(37)) u_residue_layer4 (.rows_in(residue_layer3), .rows_out(residue_layer4));

  always_ff @(posedge clk) begin
    residue_middle <= residue_layer4;
  end

  // stage 3: remaining layers and the carry-propagate add
  logic [1:0][36:0] residue_pair;
  logic [36:0] wide_sum;
  logic [36:0] wide;

  ext_row_compressor #(.ROWS(9), .WIDTH(37)) u_residue_finish (
    .rows_in  (residue_middle),
    .rows_out (residue_pair)
  );

  prefix_adder #(.WIDTH(37)) u_wide (
    .x         (residue_pair[0]),
    .y         (residue_pair[1]),
    .carry_in  (1'b0),
    .total     (wide_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    wide <= wide_sum;
  end

  // stage 4: fold bits 36:31 once more
  logic [6:0][32:0] fold_rows;
  logic [1:0][32:0] fold_pair;
  logic [32:0] folded_sum;
  logic [32:0] folded;

  assign fold_rows[0] = {2'b0, wide[30:0]};

  for (genvar k = 31; k < 37; k++) begin : g_fold_row
    localparam logic [30:0] RESIDUE = power_residue(k);

    assign fold_rows[k-30] = {2'b0, RESIDUE & {31{wide[k]}}};
  end

  ext_row_compressor #(.ROWS(7), .WIDTH(33)) u_fold (
    .rows_in  (fold_rows),
    .rows_out (fold_pair)
  );

  prefix_adder #(.WIDTH(33)) u_folded (
    .x         (fold_pair[0]),
    .y         (fold_pair[1]),
    .carry_in  (1'b0),
    .total     (folded_sum),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    folded <= folded_sum;
  end

  // stage 5: canonical residue, into its own slot
  logic [33:0] less_modulus;
  logic [33:0] less_twice_modulus;

  prefix_adder #(.WIDTH(34)) u_less_modulus (
    .x         ({1'b0, folded}),
    .y         (~MODULUS[33:0]),
    .carry_in  (1'b1),
    .total     (less_modulus),
    .carry_out ()
  );

  prefix_adder #(.WIDTH(34)) u_less_twice_modulus (
    .x         ({1'b0, folded}),
    .y         (~(MODULUS[33:0] << 1)),
    .carry_in  (1'b1),
    .total     (less_twice_modulus),
    .carry_out ()
  );

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (!less_twice_modulus[33]) begin
        residues[stage_index[3]] <= less_twice_modulus[30:0];
      end else if (!less_modulus[33]) begin
        residues[stage_index[3]] <= less_modulus[30:0];
      end else begin
        residues[stage_index[3]] <= folded[30:0];
      end
    end
  end

  assign busy = |resolve_slots || |stage_valid;

endmodule
