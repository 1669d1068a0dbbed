// Lane partition. Rows dealt to the lane pass through the deal buffer into
// the trace window, the evaluator runs the program over each row and hands
// its terms to the extension unit, and the quotients go back to the gather
// chain. Every port is registered here, next to its pin.

module cqe_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         deal_valid,
  input  logic         deal_own,
  input  logic         deal_succ,
  input  logic [3:0]   deal_coset,
  input  logic [255:0] deal_data,
  output logic         deal_ready,

  output logic         gath_valid,
  output logic [127:0] gath_data,
  input  logic         gath_ready,

  input  logic         cfg_valid,
  input  logic         cfg_sel,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_data,

  output logic         sts_busy,
  output logic         sts_done,
  output logic         sts_error,
  output logic         sts_bist_done,
  output logic [3:0]   sts_bist_fail,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Scan chains are stitched in the flow, which replaces this tie.
  assign scan_out = 4'b0;

  // reset
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // input ports
  logic         deal_valid_in;
  logic         deal_own_in;
  logic         deal_succ_in;
  logic [3:0]   deal_coset_in;
  logic [255:0] deal_data_in;
  logic         gath_ready_in;
  logic         cfg_valid_in;
  logic         cfg_sel_in;
  logic [11:0]  cfg_addr_in;
  logic [31:0]  cfg_data_in;

  // These take the reset from the pin, not from rst_n, so that a transfer in
  // the first cycle after core_rst_n rises is kept.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deal_valid_in <= 1'b0;
      gath_ready_in <= 1'b0;
      cfg_valid_in <= 1'b0;
    end else begin
      deal_valid_in <= deal_valid;
      gath_ready_in <= gath_ready;
      cfg_valid_in <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (deal_valid) begin
      deal_own_in <= deal_own;
      deal_succ_in <= deal_succ;
      deal_coset_in <= deal_coset;
      deal_data_in <= deal_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_valid) begin
      cfg_sel_in <= cfg_sel;
      cfg_addr_in <= cfg_addr;
      cfg_data_in <= cfg_data;
    end
  end

  // configuration
  logic         program_write;
  logic [7:0]   program_address;
  logic [31:0]  program_data;
  logic         constant_write;
  logic         zinv_write;
  logic [3:0]   table_index;
  logic [30:0]  table_data;
  logic         challenge_write;
  logic [7:0]   challenge_address;
  logic [127:0] challenge_data;
  logic         job_start;
  logic [8:0]   program_length;
  logic [8:0]   base_terms;
  logic [8:0]   ext_terms;
  logic         end_of_job;
  logic         bist_start;

  lane_cfg u_cfg (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .write_valid       (cfg_valid_in && cfg_sel_in),
    .write_address     (cfg_addr_in),
    .write_data        (cfg_data_in),
    .program_write     (program_write),
    .program_address   (program_address),
    .program_data      (program_data),
    .constant_write    (constant_write),
    .zinv_write        (zinv_write),
    .table_index       (table_index),
    .table_data        (table_data),
    .challenge_write   (challenge_write),
    .challenge_address (challenge_address),
    .challenge_data    (challenge_data),
    .job_start         (job_start),
    .program_length    (program_length),
    .base_terms        (base_terms),
    .ext_terms         (ext_terms),
    .end_of_job        (end_of_job),
    .bist_start        (bist_start)
  );

  // BIST
  logic         bist_active;
  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic         bist_value;
  logic [1:0][63:0] bank_read_data;
  logic [31:0]  program_read_data;
  logic [127:0] challenge_read_data;
  logic         bist_done;
  logic [3:0]   bist_fail;

  lane_bist u_bist (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .start          (bist_start),
    .active         (bist_active),
    .enable         (bist_enable),
    .write          (bist_write),
    .address        (bist_address),
    .value          (bist_value),
    .bank0_data     (bank_read_data[0]),
    .bank1_data     (bank_read_data[1]),
    .program_data   (program_read_data),
    .challenge_data (challenge_read_data),
    .done           (bist_done),
    .fail           (bist_fail)
  );

  // deal buffer
  logic         head_valid;
  logic         head_own;
  logic         head_succ;
  logic [3:0]   head_coset;
  logic [1:0]   head_word_index;
  logic [63:0]  head_word;
  logic         head_take;
  logic         beat_drained;
  logic         deal_holding;

  lane_deal_rx u_deal (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .beat_valid      (deal_valid_in),
    .beat_own        (deal_own_in),
    .beat_succ       (deal_succ_in),
    .beat_coset      (deal_coset_in),
    .beat_data       (deal_data_in),
    .head_valid      (head_valid),
    .head_own        (head_own),
    .head_succ       (head_succ),
    .head_coset      (head_coset),
    .head_word_index (head_word_index),
    .head_word       (head_word),
    .head_take       (head_take),
    .beat_drained    (beat_drained),
    .holding         (deal_holding)
  );

  // trace window
  logic [1:0]      bank_full;
  logic [1:0][3:0] bank_coset;
  logic            release_valid;
  logic            release_bank;
  logic            read_enable;
  logic            read_bank;
  logic [7:0]      read_address;
  logic [61:0]     read_data;
  logic            trace_holding;

  lane_trace u_trace (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_own        (head_own),
    .head_succ       (head_succ),
    .head_coset      (head_coset),
    .head_word_index (head_word_index),
    .head_word       (head_word),
    .head_take       (head_take),
    .bank_full       (bank_full),
    .bank_coset      (bank_coset),
    .release_valid   (release_valid),
    .release_bank    (release_bank),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_data       (read_data),
    .holding         (trace_holding),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data ({64{bist_value}}),
    .bank_read_data  (bank_read_data)
  );

  // inverse zerofier
  logic [3:0]  zinv_index;
  logic [30:0] zinv_value;

  lane_zinv u_zinv (
    .clk         (core_clk),
    .write       (zinv_write),
    .write_index (table_index),
    .write_data  (table_data),
    .read_index  (zinv_index),
    .read_value  (zinv_value)
  );

  // evaluator
  logic         item_valid;
  logic         item_ready;
  logic [1:0]   item_kind;
  logic [123:0] item_value;
  logic [7:0]   item_alpha;
  logic [30:0]  item_zinv;
  logic         quotient_room;
  logic         row_end_sent;
  logic         error;
  logic         evaluator_holding;

  lane_evaluator u_evaluator (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .program_write     (program_write),
    .program_address   (program_address),
    .program_data      (program_data),
    .constant_write    (constant_write),
    .constant_index    (table_index),
    .constant_data     (table_data),
    .program_length    (program_length),
    .base_terms        (base_terms),
    .ext_terms         (ext_terms),
    .job_start         (job_start),
    .bank_full         (bank_full),
    .bank_coset        (bank_coset),
    .release_valid     (release_valid),
    .release_bank      (release_bank),
    .read_enable       (read_enable),
    .read_bank         (read_bank),
    .read_address      (read_address),
    .read_data         (read_data),
    .zinv_index        (zinv_index),
    .zinv_value        (zinv_value),
    .item_valid        (item_valid),
    .item_ready        (item_ready),
    .item_kind         (item_kind),
    .item_value        (item_value),
    .item_alpha        (item_alpha),
    .item_zinv         (item_zinv),
    .quotient_room     (quotient_room),
    .row_end_sent      (row_end_sent),
    .error             (error),
    .holding           (evaluator_holding),
    .bist_active       (bist_active),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_data   ({32{bist_value}}),
    .program_read_data (program_read_data)
  );

  // extension unit
  logic         quotient_valid;
  logic [123:0] quotient;
  logic         ext_busy;

  lane_ext u_ext (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .load_valid      (challenge_write),
    .load_address    (challenge_address),
    .load_data       (challenge_data),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_kind       (item_kind),
    .item_value      (item_value),
    .item_alpha      (item_alpha),
    .item_zinv       (item_zinv),
    .quotient_valid  (quotient_valid),
    .quotient        (quotient),
    .busy            (ext_busy),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data ({128{bist_value}}),
    .bist_read_data  (challenge_read_data)
  );

  // gather queue
  logic         send;
  logic [127:0] send_data;
  logic         gather_holding;

  lane_gather_tx u_gather (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .row_end_sent   (row_end_sent),
    .quotient_valid (quotient_valid),
    .quotient       (quotient),
    .credit_return  (gath_ready_in),
    .room           (quotient_room),
    .send           (send),
    .send_data      (send_data),
    .holding        (gather_holding)
  );

  // job status
  logic holding;
  logic end_pending;

  assign holding = deal_valid_in || deal_holding || trace_holding || evaluator_holding || ext_busy || gather_holding;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else if (job_start) begin
      end_pending <= 1'b0;
    end else if (end_of_job) begin
      end_pending <= 1'b1;
    end else if (!holding) begin
      end_pending <= 1'b0;
    end
  end

  // output ports
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      deal_ready <= 1'b0;
      gath_valid <= 1'b0;
      sts_busy <= 1'b0;
      sts_done <= 1'b0;
      sts_error <= 1'b0;
      sts_bist_done <= 1'b0;
      sts_bist_fail <= '0;
    end else begin
      deal_ready <= beat_drained;
      gath_valid <= send;
      sts_busy <= holding;
      sts_error <= error;
      sts_bist_done <= bist_done;
      sts_bist_fail <= bist_fail;
      if (job_start) begin
        sts_done <= 1'b0;
      end else if (end_pending && !holding) begin
        sts_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      gath_data <= send_data;
    end
  end

endmodule
