// Nias-CQE top: trace port, dealer, gather, inverse-zerofier unit, job
// sequencer, registers, clock control and the lane partitions

module cqe #(
  parameter int LANES = 6
) (
  input  logic               core_clk,
  input  logic               axil_clk,
  input  logic               scan_clk,
  input  logic               core_rst_n,
  input  logic               axil_rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [4*LANES+3:0] scan_in,
  output logic [4*LANES+3:0] scan_out,

  input  logic [255:0]       trace_tdata,
  input  logic               trace_tvalid,
  input  logic               trace_tlast,
  output logic               trace_tready,

  output logic [127:0]       quot_tdata,
  output logic               quot_tvalid,
  output logic               quot_tlast,
  input  logic               quot_tready,

  input  logic [11:0]        axil_awaddr,
  input  logic               axil_awvalid,
  output logic               axil_awready,
  input  logic [31:0]        axil_wdata,
  input  logic [3:0]         axil_wstrb,
  input  logic               axil_wvalid,
  output logic               axil_wready,
  output logic [1:0]         axil_bresp,
  output logic               axil_bvalid,
  input  logic               axil_bready,
  input  logic [11:0]        axil_araddr,
  input  logic               axil_arvalid,
  output logic               axil_arready,
  output logic [31:0]        axil_rdata,
  output logic [1:0]         axil_rresp,
  output logic               axil_rvalid,
  input  logic               axil_rready,
  output logic               irq
);

  // clocks and resets
  logic             core_trunk_clk;
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] deal_stage_clk;
  logic [LANES-1:0] gather_stage_clk;
  logic [LANES-1:0] cfg_stage_clk;
  logic             zinv_clk;
  logic             axil_root_clk;
  logic             core_rst_sync_n;
  logic             core_reset;
  logic             reset_hold;
  logic [LANES-1:0] lane_rst_n;
  logic             axil_rst_sync_n;
  logic             axil_reset;
  logic             core_reset_axil;

  // gate requests
  logic             root_request;
  logic [LANES-1:0] lane_request;
  logic [LANES-1:0] lane_wake;
  logic [LANES-1:0] seq_lane_request;
  logic [LANES-1:0] deal_stage_request;
  logic [LANES-1:0] gather_stage_request;
  logic [LANES-1:0] cfg_stage_request;
  logic             seq_active;
  logic             dealer_busy;
  logic             gather_busy;
  logic             cfg_busy;

  // register domain
  logic               start_request;
  logic               bist_request;
  logic               load_request;
  logic               start_taken;
  logic               bist_taken;
  logic               load_done;
  logic [4:0]         shape_log_n;
  logic [2:0]         shape_log_b;
  logic [3:0]         shape_lanes;
  logic [8:0]         program_length;
  logic [8:0]         base_terms;
  logic [8:0]         ext_terms;
  logic [30:0]        coset_shift;
  logic [30:0]        blowup_root;
  logic [LANES-1:0]   load_select;
  logic [11:0]        load_addr;
  logic [31:0]        load_data;
  logic               core_busy;
  logic               core_bist_busy;
  logic               done_event;
  logic               error_event;
  logic [3:0]         error_code;
  logic               bist_event;
  logic [4*LANES-1:0] bist_result;
  logic [24:0]        rows_in;
  logic [24:0]        quotients_out;

  // running job
  logic             job_start;
  logic             job_setup;
  logic             job_run;
  logic [4:0]       job_log_n;
  logic [2:0]       job_log_b;
  logic [3:0]       job_lanes;
  logic [LANES-1:0] job_lane_mask;
  logic [30:0]      job_coset_shift;
  logic [30:0]      job_blowup_root;
  logic [26:0]      job_beats;
  logic [22:0]      coset_beats;
  logic             framing_error;
  logic             rows_dealt;
  logic             zinv_start;
  logic             zinv_active;
  logic             zinv_done;
  logic             zinv_zero;

  // trace beats
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_ready;

  // configuration writers
  logic             seq_cfg_valid;
  logic [LANES-1:0] seq_cfg_select;
  logic [11:0]      seq_cfg_addr;
  logic [31:0]      seq_cfg_data;
  logic             seq_cfg_ready;
  logic             zinv_cfg_valid;
  logic [LANES-1:0] zinv_cfg_select;
  logic [11:0]      zinv_cfg_addr;
  logic [31:0]      zinv_cfg_data;
  logic             zinv_cfg_ready;

  // lane ports
  logic [LANES-1:0]   deal_valid;
  logic [LANES-1:0]   deal_own;
  logic [LANES-1:0]   deal_succ;
  logic [3:0]         deal_coset [LANES];
  logic [255:0]       deal_data [LANES];
  logic [LANES-1:0]   deal_ready;
  logic [LANES-1:0]   gath_valid;
  logic [127:0]       gath_data [LANES];
  logic [LANES-1:0]   gath_ready;
  logic [LANES-1:0]   cfg_valid;
  logic [LANES-1:0]   cfg_sel;
  logic [11:0]        cfg_addr [LANES];
  logic [31:0]        cfg_data [LANES];
  logic [LANES-1:0]   sts_busy;
  logic [LANES-1:0]   sts_done;
  logic [LANES-1:0]   sts_error;
  logic [LANES-1:0]   sts_bist_done;
  logic [4*LANES-1:0] sts_bist_fail;

  assign lane_request = seq_lane_request | lane_wake;
  assign root_request = seq_active || dealer_busy || gather_busy || cfg_busy;

  clock_ctrl #(.LANES(LANES)) u_clock_ctrl (
    .core_clk             (core_clk),
    .axil_clk             (axil_clk),
    .scan_clk             (scan_clk),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .core_rst_n           (core_rst_n),
    .axil_rst_n           (axil_rst_n),
    .root_request         (root_request),
    .lane_request         (lane_request),
    .deal_stage_request   (deal_stage_request),
    .gather_stage_request (gather_stage_request),
    .cfg_stage_request    (cfg_stage_request),
    .job_setup            (job_setup),
    .zinv_request         (zinv_active),
    .core_trunk_clk       (core_trunk_clk),
    .lane_clk             (lane_clk),
    .deal_stage_clk       (deal_stage_clk),
    .gather_stage_clk     (gather_stage_clk),
    .cfg_stage_clk        (cfg_stage_clk),
    .zinv_clk             (zinv_clk),
    .core_rst_sync_n      (core_rst_sync_n),
    .core_reset           (core_reset),
    .reset_hold           (reset_hold),
    .lane_rst_n           (lane_rst_n),
    .axil_root_clk        (axil_root_clk),
    .axil_rst_sync_n      (axil_rst_sync_n),
    .axil_reset           (axil_reset),
    .core_reset_axil      (core_reset_axil)
  );

  // AXI4-Lite request slices at the south pins
  // The register file sits in the band, about 390 um from the pins, and
  // decodes a request in the cycle that it takes it. With the 850 ps input
  // budget that left a few ps on the read address and missed on
  // axil_awvalid (run top-signoff-3), so each request channel is registered
  // at the pins first.
  logic [11:0] slice_awaddr;
  logic        slice_awvalid;
  logic        slice_awready;
  logic [31:0] slice_wdata;
  logic [3:0]  slice_wstrb;
  logic        slice_wvalid;
  logic        slice_wready;
  logic [11:0] slice_araddr;
  logic        slice_arvalid;
  logic        slice_arready;

  axil_slice #(.WIDTH(12)) u_aw_slice (
    .clk             (axil_root_clk),
    .reset           (axil_reset),
    .in_valid        (axil_awvalid),
    .in_data         (axil_awaddr),
    .in_ready        (axil_awready),
    .out_valid       (slice_awvalid),
    .out_data        (slice_awaddr),
    .out_ready       (slice_awready)
  );

  axil_slice #(.WIDTH(36)) u_w_slice (
    .clk             (axil_root_clk),
    .reset           (axil_reset),
    .in_valid        (axil_wvalid),
    .in_data         ({axil_wstrb, axil_wdata}),
    .in_ready        (axil_wready),
    .out_valid       (slice_wvalid),
    .out_data        ({slice_wstrb, slice_wdata}),
    .out_ready       (slice_wready)
  );

  axil_slice #(.WIDTH(12)) u_ar_slice (
    .clk             (axil_root_clk),
    .reset           (axil_reset),
    .in_valid        (axil_arvalid),
    .in_data         (axil_araddr),
    .in_ready        (axil_arready),
    .out_valid       (slice_arvalid),
    .out_data        (slice_araddr),
    .out_ready       (slice_arready)
  );

  axil_regs #(.LANES(LANES)) u_axil_regs (
    .clk             (axil_root_clk),
    .reset           (axil_reset),
    .rst_sync_n      (axil_rst_sync_n),
    .core_reset      (core_reset_axil),
    .axil_awaddr     (slice_awaddr),
    .axil_awvalid    (slice_awvalid),
    .axil_awready    (slice_awready),
    .axil_wdata      (slice_wdata),
    .axil_wstrb      (slice_wstrb),
    .axil_wvalid     (slice_wvalid),
    .axil_wready     (slice_wready),
    .axil_bresp      (axil_bresp),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_araddr     (slice_araddr),
    .axil_arvalid    (slice_arvalid),
    .axil_arready    (slice_arready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .irq             (irq),
    .start_request   (start_request),
    .bist_request    (bist_request),
    .load_request    (load_request),
    .start_taken     (start_taken),
    .bist_taken      (bist_taken),
    .load_done       (load_done),
    .shape_log_n     (shape_log_n),
    .shape_log_b     (shape_log_b),
    .shape_lanes     (shape_lanes),
    .program_length  (program_length),
    .base_terms      (base_terms),
    .ext_terms       (ext_terms),
    .coset_shift     (coset_shift),
    .blowup_root     (blowup_root),
    .load_select     (load_select),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .core_busy       (core_busy),
    .core_bist_busy  (core_bist_busy),
    .done_event      (done_event),
    .error_event     (error_event),
    .error_code      (error_code),
    .bist_event      (bist_event),
    .bist_result     (bist_result),
    .rows_in         (rows_in),
    .quotients_out   (quotients_out)
  );

  job_seq #(.LANES(LANES)) u_job_seq (
    .clk             (core_trunk_clk),
    .reset           (core_reset),
    .reset_hold      (reset_hold),
    .start_request   (start_request),
    .bist_request    (bist_request),
    .start_taken     (start_taken),
    .bist_taken      (bist_taken),
    .shape_log_n     (shape_log_n),
    .shape_log_b     (shape_log_b),
    .shape_lanes     (shape_lanes),
    .program_length  (program_length),
    .base_terms      (base_terms),
    .ext_terms       (ext_terms),
    .coset_shift     (coset_shift),
    .blowup_root     (blowup_root),
    .busy            (core_busy),
    .bist_busy       (core_bist_busy),
    .done_event      (done_event),
    .error_event     (error_event),
    .error_code      (error_code),
    .bist_event      (bist_event),
    .bist_result     (bist_result),
    .job_start       (job_start),
    .job_setup       (job_setup),
    .job_run         (job_run),
    .job_log_n       (job_log_n),
    .job_log_b       (job_log_b),
    .job_lanes       (job_lanes),
    .job_lane_mask   (job_lane_mask),
    .job_coset_shift (job_coset_shift),
    .job_blowup_root (job_blowup_root),
    .job_beats       (job_beats),
    .coset_beats     (coset_beats),
    .framing_error   (framing_error),
    .rows_dealt      (rows_dealt),
    .quotients_out   (quotients_out),
    .zinv_start      (zinv_start),
    .zinv_active     (zinv_active),
    .zinv_done       (zinv_done),
    .zinv_zero       (zinv_zero),
    .cfg_valid       (seq_cfg_valid),
    .cfg_select      (seq_cfg_select),
    .cfg_addr        (seq_cfg_addr),
    .cfg_data        (seq_cfg_data),
    .cfg_ready       (seq_cfg_ready),
    .lane_request    (seq_lane_request),
    .sts_busy        (sts_busy),
    .sts_done        (sts_done),
    .sts_error       (sts_error),
    .sts_bist_done   (sts_bist_done),
    .sts_bist_fail   (sts_bist_fail),
    .active          (seq_active)
  );

  zinv_unit #(.LANES(LANES)) u_zinv_unit (
    .clk         (zinv_clk),
    .reset       (core_reset),
    .test_enable (scan_en),
    .start       (zinv_start),
    .coset_shift (job_coset_shift),
    .blowup_root (job_blowup_root),
    .log_n       (job_log_n),
    .log_b       (job_log_b),
    .lane_select (job_lane_mask),
    .done        (zinv_done),
    .zero        (zinv_zero),
    .cfg_valid   (zinv_cfg_valid),
    .cfg_select  (zinv_cfg_select),
    .cfg_addr    (zinv_cfg_addr),
    .cfg_data    (zinv_cfg_data),
    .cfg_ready   (zinv_cfg_ready)
  );

  cfg_bus #(.LANES(LANES)) u_cfg_bus (
    .clk           (core_trunk_clk),
    .reset         (core_reset),
    .reset_hold    (reset_hold),
    .stage_clk     (cfg_stage_clk),
    .seq_valid     (seq_cfg_valid),
    .seq_select    (seq_cfg_select),
    .seq_addr      (seq_cfg_addr),
    .seq_data      (seq_cfg_data),
    .seq_ready     (seq_cfg_ready),
    .zinv_valid    (zinv_cfg_valid),
    .zinv_select   (zinv_cfg_select),
    .zinv_addr     (zinv_cfg_addr),
    .zinv_data     (zinv_cfg_data),
    .zinv_ready    (zinv_cfg_ready),
    .load_request  (load_request),
    .load_select   (load_select),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .load_done     (load_done),
    .wake          (lane_wake),
    .stage_request (cfg_stage_request),
    .busy          (cfg_busy),
    .cfg_valid     (cfg_valid),
    .cfg_sel       (cfg_sel),
    .cfg_addr      (cfg_addr),
    .cfg_data      (cfg_data)
  );

  trace_rx u_trace_rx (
    .clk           (core_trunk_clk),
    .reset         (core_reset),
    .rst_sync_n    (core_rst_sync_n),
    .test_enable   (scan_en),
    .trace_tdata   (trace_tdata),
    .trace_tvalid  (trace_tvalid),
    .trace_tlast   (trace_tlast),
    .trace_tready  (trace_tready),
    .job_start     (job_start),
    .job_run       (job_run),
    .job_beats     (job_beats),
    .coset_beats   (coset_beats),
    .framing_error (framing_error),
    .rows_in       (rows_in),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready)
  );

  dealer #(.LANES(LANES)) u_dealer (
    .clk           (core_trunk_clk),
    .reset         (core_reset),
    .stage_clk     (deal_stage_clk),
    .job_start     (job_start),
    .job_run       (job_run),
    .log_n         (job_log_n),
    .log_b         (job_log_b),
    .active_lanes  (job_lanes),
    .rows_dealt    (rows_dealt),
    .busy          (dealer_busy),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .stage_request (deal_stage_request),
    .deal_valid    (deal_valid),
    .deal_own      (deal_own),
    .deal_succ     (deal_succ),
    .deal_coset    (deal_coset),
    .deal_data     (deal_data),
    .deal_ready    (deal_ready)
  );

  gather #(.LANES(LANES)) u_gather (
    .reset         (core_reset),
    .rst_sync_n    (core_rst_sync_n),
    .test_enable   (scan_en),
    .stage_clk     (gather_stage_clk),
    .job_start     (job_start),
    .log_n         (job_log_n),
    .active_lanes  (job_lanes),
    .quotients_out (quotients_out),
    .busy          (gather_busy),
    .stage_request (gather_stage_request),
    .quot_tdata    (quot_tdata),
    .quot_tvalid   (quot_tvalid),
    .quot_tlast    (quot_tlast),
    .quot_tready   (quot_tready),
    .gath_valid    (gath_valid),
    .gath_data     (gath_data),
    .gath_ready    (gath_ready)
  );

  // lanes, west to east
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    cqe_lane u_lane (
      .core_clk      (lane_clk[l]),
      .core_rst_n    (lane_rst_n[l]),
      .deal_valid    (deal_valid[l]),
      .deal_own      (deal_own[l]),
      .deal_succ     (deal_succ[l]),
      .deal_coset    (deal_coset[l]),
      .deal_data     (deal_data[l]),
      .deal_ready    (deal_ready[l]),
      .gath_valid    (gath_valid[l]),
      .gath_data     (gath_data[l]),
      .gath_ready    (gath_ready[l]),
      .cfg_valid     (cfg_valid[l]),
      .cfg_sel       (cfg_sel[l]),
      .cfg_addr      (cfg_addr[l]),
      .cfg_data      (cfg_data[l]),
      .sts_busy      (sts_busy[l]),
      .sts_done      (sts_done[l]),
      .sts_error     (sts_error[l]),
      .sts_bist_done (sts_bist_done[l]),
      .sts_bist_fail (sts_bist_fail[4*l+3:4*l]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*l+7:4*l+4]),
      .scan_out      (scan_out[4*l+7:4*l+4])
    );
  end

  // The top's own chains (0 to 3) are stitched in the flow, which replaces
  // this tie and uses scan_in[3:0].
  assign scan_out[3:0] = 4'b0000;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[3:0];

endmodule
