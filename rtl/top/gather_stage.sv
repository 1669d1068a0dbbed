// One stage of the gather chain, beside its lane. The stage merges its
// lane's quotients into the items coming from the west. An item carries a
// handoff bit when the next quotient in stream order is the east
// neighbour's; that neighbour then takes its own lane's quotient before it
// passes anything else, so order is kept with back-pressure local to each
// pair of stages. Each stage follows the coset's rounds for its own lane to
// set the handoff and tlast bits on its quotients.

module gather_stage #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // job
  input  logic         job_start,
  input  logic [4:0]   log_n,
  input  logic [3:0]   active_lanes,

  // from the west
  input  logic         in_valid,
  input  logic [129:0] in_item,
  output logic         in_pop,

  // to the east
  output logic         out_valid,
  output logic [129:0] out_item,
  input  logic         out_pop,

  // occupancy: busy for the job's state, occupied for the stage gate
  output logic         busy,
  output logic         occupied,

  // lane port
  input  logic         gath_valid,
  input  logic [127:0] gath_data,
  output logic         gath_ready
);

  // Items are {last, handoff, quotient}.
  localparam int HANDOFF = 128;
  localparam int LAST = 129;

  // Two entries hold the lane's quotients, one for each credit that the
  // lane starts with.
  logic         own_valid;
  logic [127:0] own_data;
  logic         own_pop;

  // The lane sends only with a credit, so this queue never overflows and
  // its full flag goes unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic         own_full;
  /* verilator lint_on UNUSEDSIGNAL */

  pair_queue #(.WIDTH(128)) u_own (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (gath_valid),
    .push_data   (gath_data),
    .pop         (own_pop),
    .head_valid  (own_valid),
    .head_data   (own_data),
    .full        (own_full)
  );

  // round tracking for the lane's own quotients
  logic [20:0] rows_per_coset;
  logic [20:0] round_rows;
  logic [20:0] rows_left;
  logic [2:0]  block_row;
  logic [3:0]  block_lanes;
  logic        block_last;
  logic [3:0]  pending_lanes;
  logic        pending_last;
  logic [20:0] pending_rows_after;
  logic [20:0] round_start_rows;
  logic        round_full;

  assign rows_per_coset = 21'd1 << log_n;
  assign round_rows = {14'd0, active_lanes, 3'd0};

  // The lane takes part in the rest of this coset if a full round is left or
  // the short round reaches it. Otherwise its next block is in the next
  // coset.
  assign round_start_rows = rows_left >= 21'(8 * (INDEX + 1)) ? rows_left : rows_per_coset;
  assign round_full = round_start_rows >= round_rows;

  always_ff @(posedge clk) begin
    pending_lanes <= round_full ? active_lanes : round_start_rows[6:3];
    pending_last <= !round_full || round_start_rows == round_rows;
    pending_rows_after <= round_full ? round_start_rows - round_rows : '0;
  end

  logic [3:0] item_lanes;
  logic       item_last_round;
  logic       item_handoff;
  logic       item_last;

  assign item_lanes = block_row == '0 ? pending_lanes : block_lanes;
  assign item_last_round = block_row == '0 ? pending_last : block_last;
  assign item_handoff = 4'(INDEX + 1) < item_lanes;
  assign item_last = item_last_round && 4'(INDEX + 1) == item_lanes && block_row == 3'd7;

  // merge into the stage register
  logic         turn;
  logic         push;
  logic [129:0] push_item;

  if (INDEX == 0) begin : gen_head
    // The first stage has nothing to its west and takes its quotients as
    // they come. The stages to its east hold them back in order.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [129:0] west_item;
    logic         west_turn;
    /* verilator lint_on UNUSEDSIGNAL */

    assign west_item = in_item;
    assign west_turn = turn;
    assign in_pop = 1'b0;
    assign own_pop = own_valid && !out_valid;
    assign turn = 1'b0;
  end else begin : gen_chain
    assign own_pop = turn && own_valid && !out_valid;
    assign in_pop = !turn && in_valid && !out_valid;

    always_ff @(posedge clk) begin
      if (reset || job_start) begin
        turn <= 1'b0;
      end else if (in_pop && in_item[HANDOFF]) begin
        turn <= 1'b1;
      end else if (own_pop) begin
        turn <= 1'b0;
      end
    end
  end

  assign push = own_pop || in_pop;
  assign push_item = own_pop ? {item_last, item_handoff, own_data} : {in_item[LAST], 1'b0, in_item[127:0]};

  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      rows_left <= '0;
      block_row <= '0;
      block_lanes <= '0;
      block_last <= 1'b0;
    end else if (own_pop) begin
      block_row <= block_row + 1'b1;
      if (block_row == '0) begin
        rows_left <= pending_rows_after;
        block_lanes <= pending_lanes;
        block_last <= pending_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gath_ready <= 1'b0;
    end else begin
      gath_ready <= own_pop;
    end
  end

  // The stage register takes an item only when empty, so its ready is a
  // register and back-pressure stops at the neighbour. Half rate is plenty,
  // since all lanes together make at most one quotient in four cycles.
  logic item_clk;

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (item_clk)
  );

  always_ff @(posedge item_clk) begin
    out_item <= push_item;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (push) begin
      out_valid <= 1'b1;
    end else if (out_pop) begin
      out_valid <= 1'b0;
    end
  end

  // The credit pulse and the round state settle on the cycle after a
  // quotient moves, and the stage register then holds it, so occupancy
  // covers them.
  assign busy = gath_valid || own_valid || out_valid || in_valid || gath_ready;

  // The stage gate takes its enable from registers only. The lane's
  // gath_valid leaves the lane about 500 ps after its clock pin at SS, too
  // late for a gate enable in the same cycle (run top-cts-2), so clock_ctrl
  // keeps the gate open for a cycle after every cycle of the lane's own
  // clock, which covers the capture of each gath_valid pulse.
  assign occupied = own_valid || out_valid || in_valid || gath_ready;

endmodule
