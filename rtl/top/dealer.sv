// Row dealer. A row descriptor walks the lane-interleaved block order of the
// stream (lane, local row, round, coset) and names the lanes that take each
// row: the owner, the predecessor lane that needs it as its successor row,
// or both when one lane is active. Each beat goes out on the deal bus once,
// with both lanes marked, and only when both have a credit. The descriptor
// for the next row is computed while the current row's four beats go out.

module dealer #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [LANES-1:0] stage_clk,

  // job
  input  logic             job_start,
  input  logic             job_run,
  input  logic [4:0]       log_n,
  input  logic [2:0]       log_b,
  input  logic [3:0]       active_lanes,
  output logic             rows_dealt,
  output logic             busy,

  // beats from the trace port
  input  logic             beat_valid,
  input  logic [255:0]     beat_data,
  output logic             beat_ready,

  // stage gates
  output logic [LANES-1:0] stage_request,

  // lane ports
  output logic [LANES-1:0] deal_valid,
  output logic [LANES-1:0] deal_own,
  output logic [LANES-1:0] deal_succ,
  output logic [3:0]       deal_coset [LANES],
  output logic [255:0]     deal_data [LANES],
  input  logic [LANES-1:0] deal_ready
);

  logic [20:0] rows_per_coset;
  logic [20:0] round_rows;
  logic [3:0]  last_coset_index;

  assign rows_per_coset = 21'd1 << log_n;
  assign round_rows = {14'd0, active_lanes, 3'd0};
  assign last_coset_index = 4'((5'd1 << log_b) - 5'd1);

  // current row
  logic [3:0]  row_lane;
  logic [2:0]  row_local;
  logic [3:0]  row_round_lanes;
  logic        row_first_round;
  logic [20:0] row_rows_after;
  logic [3:0]  row_coset;
  logic        row_wrap;
  logic        row_last_coset;
  logic [LANES-1:0] row_own;
  logic [LANES-1:0] row_succ;

  // next row, registered
  logic [3:0]  next_lane;
  logic [2:0]  next_local;
  logic [3:0]  next_round_lanes;
  logic        next_first_round;
  logic [20:0] next_rows_after;
  logic [3:0]  next_coset;
  logic        next_wrap;
  logic        next_last_coset;
  logic [LANES-1:0] next_own;
  logic [LANES-1:0] next_succ;

  // next-row step
  logic [20:0] round_start_rows;
  logic        round_full;
  logic        new_round;

  assign new_round = row_wrap
                     || (row_lane + 1'b1 == row_round_lanes && row_local == 3'd7 && row_rows_after != '0);
  assign round_start_rows = row_wrap ? rows_per_coset : row_rows_after;
  assign round_full = round_start_rows >= round_rows;

  always_ff @(posedge clk) begin
    if (new_round) begin
      next_lane <= '0;
      next_local <= '0;
      next_round_lanes <= round_full ? active_lanes : round_start_rows[6:3];
      next_first_round <= row_wrap;
      next_rows_after <= round_full ? round_start_rows - round_rows : '0;
      next_coset <= row_wrap ? row_coset + 1'b1 : row_coset;
      next_wrap <= 1'b0;
      next_last_coset <= row_wrap ? (row_coset + 1'b1 == last_coset_index) : row_last_coset;
    end else if (row_lane + 1'b1 != row_round_lanes) begin
      next_lane <= row_lane + 1'b1;
      next_local <= row_local;
      next_round_lanes <= row_round_lanes;
      next_first_round <= row_first_round;
      next_rows_after <= row_rows_after;
      next_coset <= row_coset;
      next_wrap <= 1'b0;
      next_last_coset <= row_last_coset;
    end else begin
      // last lane of the round: next local row, or the wrap row after the
      // coset's last round
      next_lane <= '0;
      next_local <= row_local + 1'b1;
      next_round_lanes <= row_round_lanes;
      next_first_round <= row_first_round;
      next_rows_after <= row_rows_after;
      next_coset <= row_coset;
      next_wrap <= row_local == 3'd7;
      next_last_coset <= row_last_coset;
    end
  end

  // target lanes of the next row
  logic       succ_hit;
  logic [3:0] succ_lane;

  always_comb begin
    succ_hit = 1'b0;
    succ_lane = '0;
    if (next_wrap) begin
      succ_hit = 1'b1;
      succ_lane = next_round_lanes - 1'b1;
    end else if (next_local == '0 && next_lane != '0) begin
      succ_hit = 1'b1;
      succ_lane = next_lane - 1'b1;
    end else if (next_local == '0 && !next_first_round) begin
      succ_hit = 1'b1;
      succ_lane = active_lanes - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_own[lane] <= !next_wrap && next_lane == 4'(lane);
      next_succ[lane] <= succ_hit && succ_lane == 4'(lane);
    end
  end

  // row sequencing
  typedef enum logic [1:0] {
    PARKED,
    PRIMING,
    DEALING,
    FINISHED
  } deal_state_t;

  deal_state_t state;
  logic [1:0]  prime_count;
  logic [1:0]  row_beat;
  logic        send;
  logic        row_end;
  logic [LANES-1:0] credit_ok;

  assign beat_ready = state == DEALING && job_run && (&credit_ok);
  assign send = beat_valid && beat_ready;
  assign row_end = send && row_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= PARKED;
      prime_count <= '0;
      row_beat <= '0;
      rows_dealt <= 1'b0;
    end else if (job_start) begin
      state <= PRIMING;
      prime_count <= '0;
      row_beat <= '0;
      rows_dealt <= 1'b0;
    end else begin
      case (state)
        PRIMING: begin
          prime_count <= prime_count + 1'b1;
          if (prime_count == 2'd2) begin
            state <= DEALING;
          end
        end
        DEALING: begin
          if (send) begin
            row_beat <= row_beat + 1'b1;
          end
          if (row_end && row_wrap && row_last_coset) begin
            state <= FINISHED;
            rows_dealt <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The descriptor starts as the wrap row of coset -1, so the first step
  // gives row 0 of coset 0.
  always_ff @(posedge clk) begin
    if (job_start) begin
      row_lane <= '0;
      row_local <= '0;
      row_round_lanes <= 4'd1;
      row_first_round <= 1'b1;
      row_rows_after <= '0;
      row_coset <= 4'hf;
      row_wrap <= 1'b1;
      row_last_coset <= 1'b0;
      row_own <= '0;
      row_succ <= '0;
    end else if ((state == PRIMING && prime_count == 2'd2) || row_end) begin
      row_lane <= next_lane;
      row_local <= next_local;
      row_round_lanes <= next_round_lanes;
      row_first_round <= next_first_round;
      row_rows_after <= next_rows_after;
      row_coset <= next_coset;
      row_wrap <= next_wrap;
      row_last_coset <= next_last_coset;
      row_own <= next_own;
      row_succ <= next_succ;
    end
  end

  // credits
  logic [LANES-1:0] ready_tap;
  logic [LANES-1:0] ready_head;
  logic [3:0]       credit [LANES];
  logic [LANES-1:0] credit_full;

  // Lane credits come back through two registers, the first one placed
  // beside the lane, since the head is up to the whole band away.
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_tap <= '0;
      ready_head <= '0;
    end else begin
      ready_tap <= deal_ready;
      ready_head <= ready_tap;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_credit
    logic spend;

    assign spend = send && (row_own[lane] || row_succ[lane]);
    assign credit_ok[lane] = !(row_own[lane] || row_succ[lane]) || credit[lane] != '0;
    assign credit_full[lane] = credit[lane] == 4'd8;

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[lane] <= 4'd8;
      end else if (spend && !ready_head[lane]) begin
        credit[lane] <= credit[lane] - 1'b1;
      end else if (!spend && ready_head[lane]) begin
        credit[lane] <= credit[lane] + 1'b1;
      end
    end
  end

  // deal bus, west to east
  logic             stage_valid [LANES+1];
  logic [LANES-1:0] stage_own [LANES+1];
  logic [LANES-1:0] stage_succ [LANES+1];
  logic [3:0]       stage_coset [LANES+1];
  logic [255:0]     stage_data [LANES+1];
  logic [LANES-1:0] stage_busy;

  assign stage_valid[0] = send;
  assign stage_own[0] = row_own;
  assign stage_succ[0] = row_succ;
  assign stage_coset[0] = row_coset;
  assign stage_data[0] = beat_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_stage
    dealer_stage #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_stage (
      .clk        (stage_clk[lane]),
      .reset      (reset),
      .in_valid   (stage_valid[lane]),
      .in_own     (stage_own[lane]),
      .in_succ    (stage_succ[lane]),
      .in_coset   (stage_coset[lane]),
      .in_data    (stage_data[lane]),
      .out_valid  (stage_valid[lane+1]),
      .out_own    (stage_own[lane+1]),
      .out_succ   (stage_succ[lane+1]),
      .out_coset  (stage_coset[lane+1]),
      .out_data   (stage_data[lane+1]),
      .busy       (stage_busy[lane]),
      .deal_valid (deal_valid[lane]),
      .deal_own   (deal_own[lane]),
      .deal_succ  (deal_succ[lane]),
      .deal_coset (deal_coset[lane]),
      .deal_data  (deal_data[lane])
    );
  end

  assign stage_request = stage_busy;
  assign busy = state == PRIMING
                || state == DEALING
                || !(&credit_full)
                || (|ready_tap)
                || (|ready_head)
                || (|stage_busy);

endmodule
