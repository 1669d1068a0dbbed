// Extension unit of the lane. Each term adds value * alpha into four
// carry-deferred accumulators, using two 31 x 31 multipliers: a base term in
// 2 slots and an extension term in 5 slots of the two-level Karatsuba
// schedule, each product entering the accumulators with its combine and fold
// weight. A row end closes the sums, reduces them mod p one a cycle and
// multiplies them by the row's inverse zerofier in two more slots, each
// product followed by a Montgomery reduction.

module lane_ext (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load_valid,
  input  logic [7:0]   load_address,
  input  logic [127:0] load_data,
  input  logic         item_valid,
  output logic         item_ready,
  input  logic [1:0]   item_kind,
  input  logic [123:0] item_value,
  input  logic [7:0]   item_alpha,
  input  logic [30:0]  item_zinv,
  output logic         quotient_valid,
  output logic [123:0] quotient,
  output logic         busy,
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [127:0] bist_write_data,
  output logic [127:0] bist_read_data
);

  // slot sequencing
  logic         grant;
  logic [7:0]   grant_alpha;
  logic [123:0] grant_value;
  logic         run_term;
  logic         term_extension;
  logic [2:0]   term_slot;
  logic         mark_close;
  logic         row_end_first;
  logic         row_end_second;
  logic [30:0]  row_zinv;
  logic         sequencer_busy;

  ext_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_kind      (item_kind),
    .item_value     (item_value),
    .item_alpha     (item_alpha),
    .item_zinv      (item_zinv),
    .load_valid     (load_valid),
    .grant          (grant),
    .grant_alpha    (grant_alpha),
    .grant_value    (grant_value),
    .run_term     (run_term),
    .term_extension (term_extension),
    .term_slot      (term_slot),
    .mark_close    (mark_close),
    .row_end_first  (row_end_first),
    .row_end_second (row_end_second),
    .row_zinv       (row_zinv),
    .busy           (sequencer_busy)
  );

  // challenge store, loads first
  logic [127:0] read_data;

  sram_challenge u_challenge (
    .clk             (clk),
    .enable          (load_valid || grant),
    .write           (load_valid),
    .address         (load_valid ? load_address : grant_alpha),
    .write_data      (load_data),
    .read_data       (read_data),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  assign bist_read_data = read_data;

  // operands
  logic [3:0][30:0] residues;
  logic [30:0] first_multiplicand;
  logic [30:0] first_multiplier;
  logic [30:0] second_multiplicand;
  logic [30:0] second_multiplier;

  ext_operands u_operands (
    .clk                 (clk),
    .grant               (grant),
    .grant_value         (grant_value),
    .read_data           (read_data),
    .run_term          (run_term),
    .term_extension      (term_extension),
    .term_slot           (term_slot),
    .row_end_first       (row_end_first),
    .row_end_second      (row_end_second),
    .row_zinv            (row_zinv),
    .residues            (residues),
    .first_multiplicand  (first_multiplicand),
    .first_multiplier    (first_multiplier),
    .second_multiplicand (second_multiplicand),
    .second_multiplier   (second_multiplier)
  );

  // slot control, one stage per multiplier stage
  typedef struct packed {
    logic       term;
    logic       extension;
    logic [2:0] slot;
    logic       close;
    logic       row_end_first;
    logic       row_end_second;
  } slot_control_t;

  slot_control_t operand_control;
  slot_control_t array_control;
  slot_control_t tree_control;
  slot_control_t product_control;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_control <= '0;
      array_control <= '0;
      tree_control <= '0;
      product_control <= '0;
    end else begin
      operand_control.term <= run_term;
      operand_control.extension <= term_extension;
      operand_control.slot <= term_slot;
      operand_control.close <= mark_close;
      operand_control.row_end_first <= row_end_first;
      operand_control.row_end_second <= row_end_second;
      array_control <= operand_control;
      tree_control <= array_control;
      product_control <= tree_control;
    end
  end

  // multipliers
  logic [61:0] first_product;
  logic [61:0] second_product;

  ext_multiplier u_first_multiplier (
    .clk          (clk),
    .multiplicand (first_multiplicand),
    .multiplier   (first_multiplier),
    .product      (first_product)
  );

  ext_multiplier u_second_multiplier (
    .clk          (clk),
    .multiplicand (second_multiplicand),
    .multiplier   (second_multiplier),
    .product      (second_product)
  );

  // combine and fold weights, decoded alongside the last multiplier stage
  logic [3:0][2:0] first_weight;
  logic [3:0][2:0] second_weight;
  logic [3:0][2:0] next_first_weight;
  logic [3:0][2:0] next_second_weight;

  ext_weights u_weights (
    .term          (tree_control.term),
    .extension     (tree_control.extension),
    .slot          (tree_control.slot),
    .first_weight  (next_first_weight),
    .second_weight (next_second_weight)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_weight <= '0;
      second_weight <= '0;
    end else begin
      first_weight <= next_first_weight;
      second_weight <= next_second_weight;
    end
  end

  // accumulators
  logic [3:0][71:0] closed_segments;
  logic [3:0][2:0]  closed_carries;

  for (genvar j = 0; j < 4; j++) begin : g_accumulator
    ext_accumulator #(
      .ELEVEN_FIRST  (j == 0),
      .ELEVEN_SECOND (j != 3)
    ) u_accumulator (
      .clk             (clk),
      .rst_n           (rst_n),
      .first_product   (first_product),
      .second_product  (second_product),
      .first_weight    (first_weight[j]),
      .second_weight   (second_weight[j]),
      .close           (product_control.close),
      .closed_segments (closed_segments[j]),
      .closed_carries  (closed_carries[j])
    );
  end

  logic partial_sum;

  always_ff @(posedge clk) begin
    if (!rst_n || product_control.close) begin
      partial_sum <= 1'b0;
    end else if (product_control.term) begin
      partial_sum <= 1'b1;
    end
  end

  // row-end reduction of the closed sums
  logic reduce_busy;

  ext_reduce u_reduce (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (product_control.close),
    .closed_segments (closed_segments),
    .closed_carries  (closed_carries),
    .residues        (residues),
    .busy            (reduce_busy)
  );

  // quotient multiply: Montgomery reduction of the row-end products
  logic [30:0] first_quotient;
  logic [30:0] second_quotient;
  logic [2:0]  first_pair_valid;
  logic [2:0]  second_pair_valid;

  montgomery_reduce u_first_reduce (
    .clk     (clk),
    .advance (1'b1),
    .sum     (first_product),
    .carry   (62'b0),
    .addend  (31'b0),
    .result  (first_quotient)
  );

  montgomery_reduce u_second_reduce (
    .clk     (clk),
    .advance (1'b1),
    .sum     (second_product),
    .carry   (62'b0),
    .addend  (31'b0),
    .result  (second_quotient)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pair_valid <= '0;
      second_pair_valid <= '0;
    end else begin
      first_pair_valid <= {first_pair_valid[1:0], product_control.row_end_first};
      second_pair_valid <= {second_pair_valid[1:0], product_control.row_end_second};
    end
  end

  // The second pair follows the first by one cycle and is sent straight from
  // the reduction registers.
  logic [61:0] quotient_low;

  always_ff @(posedge clk) begin
    if (first_pair_valid[2]) begin
      quotient_low <= {second_quotient, first_quotient};
    end
  end

  assign quotient_valid = second_pair_valid[2];
  assign quotient = {second_quotient, first_quotient, quotient_low};

  logic slots_in_flight;

  assign slots_in_flight = |{operand_control.term, operand_control.close, operand_control.row_end_first, operand_control.row_end_second,
                             array_control.term, array_control.close, array_control.row_end_first, array_control.row_end_second,
                             tree_control.term, tree_control.close, tree_control.row_end_first, tree_control.row_end_second,
                             product_control.term, product_control.close, product_control.row_end_first, product_control.row_end_second};
  assign busy = sequencer_busy || slots_in_flight || partial_sum || reduce_busy || |first_pair_valid || |second_pair_valid;

endmodule
