// Job sequencer. A START from the register domain is checked, the table is
// built and written to the lanes with the job and term words, and the
// stream then runs until every quotient has left and each active lane
// reports done. BIST is started by a broadcast write and ends when every
// lane has finished. Commands arrive as toggles from the AXI4-Lite domain,
// and each is answered by copying the toggle back in the cycle it is taken.

module job_seq #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_hold,

  // commands and job registers from the AXI4-Lite domain
  input  logic             start_request,
  input  logic             bist_request,
  output logic             start_taken,
  output logic             bist_taken,
  input  logic [4:0]       shape_log_n,
  input  logic [2:0]       shape_log_b,
  input  logic [3:0]       shape_lanes,
  input  logic [8:0]       program_length,
  input  logic [8:0]       base_terms,
  input  logic [8:0]       ext_terms,
  input  logic [30:0]      coset_shift,
  input  logic [30:0]      blowup_root,

  // status and events to the AXI4-Lite domain
  output logic             busy,
  output logic             bist_busy,
  output logic             done_event,
  output logic             error_event,
  output logic [3:0]       error_code,
  output logic             bist_event,
  output logic [4*LANES-1:0] bist_result,

  // running job
  output logic             job_start,
  output logic             job_setup,
  output logic             job_run,
  output logic [4:0]       job_log_n,
  output logic [2:0]       job_log_b,
  output logic [3:0]       job_lanes,
  output logic [LANES-1:0] job_lane_mask,
  output logic [30:0]      job_coset_shift,
  output logic [30:0]      job_blowup_root,
  output logic [26:0]      job_beats,
  output logic [22:0]      coset_beats,
  input  logic             framing_error,
  input  logic             rows_dealt,
  input  logic [24:0]      quotients_out,

  // inverse-zerofier unit
  output logic             zinv_start,
  output logic             zinv_active,
  input  logic             zinv_done,
  input  logic             zinv_zero,

  // configuration writes
  output logic             cfg_valid,
  output logic [LANES-1:0] cfg_select,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_data,
  input  logic             cfg_ready,

  // lanes
  output logic [LANES-1:0] lane_request,
  input  logic [LANES-1:0] sts_busy,
  input  logic [LANES-1:0] sts_done,
  input  logic [LANES-1:0] sts_error,
  input  logic [LANES-1:0] sts_bist_done,
  input  logic [4*LANES-1:0] sts_bist_fail,
  output logic             active
);

  typedef enum logic [3:0] {
    IDLE,
    WAKE,
    CHECK,
    TABLE,
    WRITE_JOB,
    WRITE_TERMS,
    RUN,
    WRITE_END,
    DRAIN,
    BIST_WRITE,
    BIST_WAIT
  } seq_state_t;

  seq_state_t state;

  // lane status, registered beside the lanes and again here
  logic [LANES-1:0]   busy_tap;
  logic [LANES-1:0]   done_tap;
  logic [LANES-1:0]   error_tap;
  logic [LANES-1:0]   bist_done_tap;
  logic [4*LANES-1:0] bist_fail_tap;
  logic [LANES-1:0]   lane_busy;
  logic [LANES-1:0]   lane_done;
  logic [LANES-1:0]   lane_error;
  logic [LANES-1:0]   lane_bist_done;
  logic [4*LANES-1:0] lane_bist_fail;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_tap <= '0;
      done_tap <= '0;
      error_tap <= '0;
      bist_done_tap <= '0;
      bist_fail_tap <= '0;
      lane_busy <= '0;
      lane_done <= '0;
      lane_error <= '0;
      lane_bist_done <= '0;
      lane_bist_fail <= '0;
    end else begin
      busy_tap <= sts_busy;
      done_tap <= sts_done;
      error_tap <= sts_error;
      bist_done_tap <= sts_bist_done;
      bist_fail_tap <= sts_bist_fail;
      lane_busy <= busy_tap;
      lane_done <= done_tap;
      lane_error <= error_tap;
      lane_bist_done <= bist_done_tap;
      lane_bist_fail <= bist_fail_tap;
    end
  end

  // job copy
  logic [8:0] job_program_length;
  logic [8:0] job_base_terms;
  logic [8:0] job_ext_terms;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      job_log_n <= shape_log_n;
      job_log_b <= shape_log_b;
      job_lanes <= shape_lanes;
      job_program_length <= program_length;
      job_base_terms <= base_terms;
      job_ext_terms <= ext_terms;
      job_coset_shift <= coset_shift;
      job_blowup_root <= blowup_root;
    end
  end

  // job checks and sizes
  logic        shape_bad;
  logic        terms_bad;
  logic [13:0] weighted_terms;
  logic [9:0]  total_terms;
  logic [20:0] rows_per_coset;
  logic [24:0] job_quotients;

  assign weighted_terms = {5'd0, job_base_terms} + 14'(job_ext_terms * 5'd24);
  assign total_terms = {1'b0, job_base_terms} + {1'b0, job_ext_terms};
  assign shape_bad = job_log_n < 5'd3
                     || job_log_n > 5'd20
                     || job_log_b > 3'd4
                     || job_lanes == '0
                     || job_lanes > 4'(LANES)
                     || job_program_length == '0
                     || job_program_length > 9'd256;
  assign terms_bad = weighted_terms > 14'd582 || total_terms > 10'd256;

  assign rows_per_coset = 21'd1 << job_log_n;
  assign job_quotients = 25'd1 << (job_log_n + 5'(job_log_b));
  assign coset_beats = {rows_per_coset, 2'b11};

  assign job_beats = {4'd0, rows_per_coset + 21'd1, 2'b00} << job_log_b;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      job_lane_mask[lane] <= 4'(lane) < job_lanes;
    end
  end

  // status settling after a broadcast write
  logic [5:0] settle_count;
  logic       settled;

  assign settled = settle_count[5];

  // sequence
  logic start_pending;
  logic bist_pending;
  logic all_done;
  logic any_error;
  logic all_bist_done;
  logic raise_error;
  logic [3:0] raise_code;

  assign start_pending = start_request != start_taken;
  assign bist_pending = bist_request != bist_taken;
  assign all_done = (lane_done & job_lane_mask) == job_lane_mask;
  assign any_error = (lane_error & job_lane_mask) != '0;
  assign all_bist_done = &lane_bist_done;

  always_comb begin
    raise_error = 1'b0;
    raise_code = 4'd0;
    case (state)
      CHECK: begin
        raise_error = shape_bad || terms_bad;
        raise_code = shape_bad ? 4'd1 : 4'd2;
      end
      TABLE: begin
        raise_error = zinv_done && zinv_zero;
        raise_code = 4'd3;
      end
      RUN, WRITE_END, DRAIN: begin
        raise_error = framing_error || (settled && any_error);
        raise_code = framing_error ? 4'd4 : 4'd5;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      busy <= 1'b0;
      bist_busy <= 1'b0;
      start_taken <= start_request;
      bist_taken <= bist_request;
      done_event <= 1'b0;
      error_event <= 1'b0;
      error_code <= '0;
      bist_event <= 1'b0;
      bist_result <= '0;
      job_start <= 1'b0;
      job_setup <= 1'b0;
      zinv_start <= 1'b0;
      settle_count <= '0;
    end else begin
      job_start <= 1'b0;
      zinv_start <= 1'b0;

      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end

      if (raise_error && error_code == '0) begin
        error_code <= raise_code;
        error_event <= !error_event;
      end

      case (state)
        IDLE: begin
          if (start_pending && !reset_hold) begin
            start_taken <= start_request;
            busy <= 1'b1;
            job_setup <= 1'b1;
            error_code <= '0;
            state <= WAKE;
          end else if (bist_pending && !reset_hold) begin
            bist_taken <= bist_request;
            bist_busy <= 1'b1;
            state <= BIST_WRITE;
          end
        end
        // One cycle for job_setup to reach the registers beside the gather
        // gates, so that the stages are clocked when job_start arrives.
        WAKE: begin
          job_start <= 1'b1;
          state <= CHECK;
        end
        CHECK: begin
          if (raise_error) begin
            busy <= 1'b0;
            job_setup <= 1'b0;
            state <= IDLE;
          end else begin
            zinv_start <= 1'b1;
            state <= TABLE;
          end
        end
        TABLE: begin
          if (zinv_done) begin
            if (zinv_zero) begin
              busy <= 1'b0;
              job_setup <= 1'b0;
              state <= IDLE;
            end else begin
              state <= WRITE_JOB;
            end
          end
        end
        WRITE_JOB: begin
          if (cfg_ready) begin
            settle_count <= '0;
            state <= WRITE_TERMS;
          end
        end
        WRITE_TERMS: begin
          if (cfg_ready) begin
            job_setup <= 1'b0;
            state <= RUN;
          end
        end
        RUN: begin
          if (rows_dealt) begin
            state <= WRITE_END;
          end
        end
        WRITE_END: begin
          if (cfg_ready) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (settled && quotients_out == job_quotients && all_done) begin
            busy <= 1'b0;
            done_event <= !done_event;
            state <= IDLE;
          end
        end
        BIST_WRITE: begin
          if (cfg_ready) begin
            settle_count <= '0;
            state <= BIST_WAIT;
          end
        end
        BIST_WAIT: begin
          if (settled && all_bist_done) begin
            bist_busy <= 1'b0;
            bist_result <= lane_bist_fail;
            bist_event <= !bist_event;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // outputs to the units
  assign job_run = state == RUN;
  assign zinv_active = state == TABLE;

  always_comb begin
    cfg_valid = 1'b1;
    cfg_select = job_lane_mask;
    cfg_addr = 12'h120;
    cfg_data = {23'd0, job_program_length};
    case (state)
      WRITE_TERMS: begin
        cfg_addr = 12'h121;
        cfg_data = {7'd0, job_ext_terms, 7'd0, job_base_terms};
      end
      WRITE_END: begin
        cfg_addr = 12'h122;
        cfg_data = '0;
      end
      BIST_WRITE: begin
        cfg_select = '1;
        cfg_addr = 12'h123;
        cfg_data = '0;
      end
      WRITE_JOB: begin
      end
      default: begin
        cfg_valid = 1'b0;
      end
    endcase
  end

  // A lane that still reports work keeps its gate open whatever the state.
  always_comb begin
    lane_request = lane_busy;
    case (state)
      WRITE_JOB, WRITE_TERMS, RUN, WRITE_END, DRAIN: begin
        lane_request = lane_busy | job_lane_mask;
      end
      BIST_WRITE, BIST_WAIT: begin
        lane_request = '1;
      end
      default: begin
      end
    endcase
  end

  assign active = state != IDLE || start_pending || bist_pending;

endmodule
