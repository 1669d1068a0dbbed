// Trace stream slave: a two-entry skid queue at the west pins, the beat
// budget of the job, the tlast framing check and the ROWS_IN count. The
// ready at the pin comes from a register and counts the beats that the job
// still takes, so the queue never holds a beat beyond the job.

module trace_rx (
  input  logic         clk,
  input  logic         reset,
  input  logic         rst_sync_n,
  input  logic         test_enable,

  // AXI4-Stream slave
  input  logic [255:0] trace_tdata,
  input  logic         trace_tvalid,
  input  logic         trace_tlast,
  output logic         trace_tready,

  // job
  input  logic         job_start,
  input  logic         job_run,
  input  logic [26:0]  job_beats,
  input  logic [22:0]  coset_beats,
  output logic         framing_error,
  output logic [24:0]  rows_in,

  // beats to the dealer
  output logic         beat_valid,
  output logic [255:0] beat_data,
  input  logic         beat_ready
);

  logic         ready_q;
  logic         accept;
  logic         pop;
  logic         queue_full;
  logic [26:0]  beats_left;
  logic [22:0]  coset_beat;
  logic [1:0]   row_beat;

  assign trace_tready = ready_q && rst_sync_n;
  assign accept = trace_tvalid && trace_tready;
  assign pop = beat_valid && beat_ready;

  pair_queue #(.WIDTH(256)) u_skid (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (accept),
    .push_data   (trace_tdata),
    .pop         (pop),
    .head_valid  (beat_valid),
    .head_data   (beat_data),
    .full        (queue_full)
  );

  // Accepted beats are counted a cycle late. trace_tvalid arrives 470 ps
  // into the cycle, which leaves no time for a 27-bit count or a clock gate
  // enable behind it (run top-cts-2), so only the registered accept drives
  // the counters.
  logic accept_q;
  logic tlast_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= accept && !job_start;
    end
  end

  always_ff @(posedge clk) begin
    tlast_q <= trace_tlast;
  end

  // beat budget and ready
  // Both outcomes of the ready register are decoded from registers, so that
  // the accept from the pins only selects between them.
  logic [26:0] beats_pending;
  logic        ready_after_accept;
  logic        ready_after_idle;

  assign beats_pending = beats_left - {26'd0, accept_q};
  assign ready_after_accept = job_run && beats_pending > 27'd1 && (!beat_valid || pop);
  assign ready_after_idle = job_run && beats_pending != '0 && (!queue_full || pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      beats_left <= '0;
      ready_q <= 1'b0;
    end else if (job_start) begin
      beats_left <= job_beats;
      ready_q <= 1'b0;
    end else begin
      beats_left <= beats_pending;
      ready_q <= accept ? ready_after_accept : ready_after_idle;
    end
  end

  // framing check and row count
  always_ff @(posedge clk) begin
    if (reset || job_start) begin
      coset_beat <= '0;
      row_beat <= '0;
      rows_in <= '0;
      framing_error <= 1'b0;
    end else begin
      framing_error <= 1'b0;
      if (accept_q) begin
        row_beat <= row_beat + 1'b1;
        if (row_beat == 2'd3) begin
          rows_in <= rows_in + 1'b1;
        end
        if (coset_beat == coset_beats) begin
          coset_beat <= '0;
        end else begin
          coset_beat <= coset_beat + 1'b1;
        end
        framing_error <= tlast_q != (coset_beat == coset_beats);
      end
    end
  end

endmodule
