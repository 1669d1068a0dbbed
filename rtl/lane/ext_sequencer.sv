// Slot sequencing of the extension unit. An item waits in a one-entry buffer.
// A term is granted the challenge-store read when the term ahead of it will
// have used the operand registers for the last time by the next cycle, and it
// then takes one multiplier slot per cycle (2 for a base term, 5 for an
// extension term). A row end marks a close on the last slot of the term ahead
// of it, and every close books the two row-end slots 13 and 14 cycles later,
// when the reduced sums are ready. Closes are kept at least 4 cycles apart so
// that the serial row-end reduction keeps up.

module ext_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         item_valid,
  output logic         item_ready,
  input  logic [1:0]   item_kind,
  input  logic [123:0] item_value,
  input  logic [7:0]   item_alpha,
  input  logic [30:0]  item_zinv,
  input  logic         load_valid,
  output logic         grant,            // challenge-store read this cycle
  output logic [7:0]   grant_alpha,
  output logic [123:0] grant_value,
  output logic         run_term,       // multiplier slot of the current term
  output logic         term_extension,
  output logic [2:0]   term_slot,
  output logic         mark_close,
  output logic         row_end_first,    // row-end slot with coefficients 0 and 1
  output logic         row_end_second,   // row-end slot with coefficients 2 and 3
  output logic [30:0]  row_zinv,
  output logic         busy
);

  localparam int CLOSE_SPACING = 4;
  localparam int ROW_END_DELAY = 13;
  localparam int ZINV_DEPTH = 4;

  // item buffer
  logic         buffer_valid;
  logic [1:0]   buffer_kind;
  logic [123:0] buffer_value;
  logic [7:0]   buffer_alpha;
  logic         buffer_row_end;
  logic         take_row_end;

  assign buffer_row_end = buffer_kind[1];
  assign item_ready = !buffer_valid || grant || take_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (item_ready) begin
      buffer_valid <= item_valid;
    end
  end

  // A row end carries its inverse zerofier in the value field.
  always_ff @(posedge clk) begin
    if (item_valid && item_ready) begin
      buffer_kind <= item_kind;
      buffer_alpha <= item_alpha;
      if (item_kind[1]) begin
        buffer_value <= {93'b0, item_zinv};
      end else begin
        buffer_value <= item_value;
      end
    end
  end

  assign grant_alpha = buffer_alpha;
  assign grant_value = buffer_value;

  // term state
  logic       pending_valid;
  logic       pending_extension;
  logic       current_active;
  logic       current_extension;
  logic [2:0] current_slot;
  logic       current_close;
  logic       solo_close;
  logic [1:0] close_gap;
  logic [ROW_END_DELAY-1:0] row_end_schedule;

  logic [2:0] last_slot;
  logic       current_last;
  logic       spacing_ok;
  logic       reserved;

  assign last_slot = current_extension ? 3'd4 : 3'd1;
  assign current_last = current_slot == last_slot;
  assign spacing_ok = close_gap == 2'd0;
  assign row_end_first = row_end_schedule[0];
  assign reserved = row_end_first || row_end_second;

  // slot choice
  logic close_with_term;
  logic close_alone;

  assign run_term = current_active && !reserved && !(current_last && current_close && !spacing_ok);
  assign close_with_term = run_term && current_last && current_close;
  assign close_alone = solo_close && spacing_ok;
  assign mark_close = close_with_term || close_alone;
  assign term_extension = current_extension;
  assign term_slot = current_slot;

  // grant: the current term must be done with the operands by the next cycle
  logic [2:0] slots_left;
  logic [2:0] slots_after;
  logic [1:0] next_gap;
  logic       next_reserved;
  logic       next_sequencer;
  logic       current_clears;

  assign slots_left = current_active ? last_slot - current_slot + 3'd1 : 3'd0;
  assign slots_after = slots_left - {2'b0, run_term};
  assign next_gap = mark_close ? 2'(CLOSE_SPACING - 1) : (spacing_ok ? 2'd0 : close_gap - 2'd1);
  assign next_reserved = row_end_schedule[1] || row_end_first;
  assign next_sequencer = !next_reserved && !(slots_after == 3'd1 && current_close && next_gap != 2'd0);
  assign current_clears = slots_after == 3'd0 || (slots_after == 3'd1 && next_sequencer);

  assign grant = buffer_valid && !buffer_row_end && !load_valid && !pending_valid && !solo_close && current_clears;

  // row end: attach the close to the last granted term, or close alone
  logic finishing;
  logic attach_pending;
  logic attach_current;
  logic make_solo;
  logic zinv_room;

  assign finishing = run_term && current_last;
  assign attach_pending = pending_valid;
  assign attach_current = !pending_valid && current_active && !finishing && !current_close;
  assign make_solo = !pending_valid && !(current_active && !finishing);
  assign take_row_end = buffer_valid && buffer_row_end && !solo_close && zinv_room && (attach_pending || attach_current || make_solo);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      current_active <= 1'b0;
      current_close <= 1'b0;
      solo_close <= 1'b0;
      close_gap <= 2'd0;
      row_end_schedule <= '0;
      row_end_second <= 1'b0;
    end else begin
      pending_valid <= grant;
      close_gap <= next_gap;
      row_end_schedule <= {mark_close, row_end_schedule[ROW_END_DELAY-1:1]};
      row_end_second <= row_end_first;

      if (pending_valid) begin
        current_active <= 1'b1;
        current_close <= take_row_end;
      end else if (finishing) begin
        current_active <= 1'b0;
        current_close <= 1'b0;
      end else if (take_row_end && attach_current) begin
        current_close <= 1'b1;
      end

      if (take_row_end && make_solo) begin
        solo_close <= 1'b1;
      end else if (close_alone) begin
        solo_close <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      pending_extension <= buffer_kind[0];
    end

    if (pending_valid) begin
      current_extension <= pending_extension;
      current_slot <= 3'd0;
    end else if (run_term) begin
      current_slot <= current_slot + 3'd1;
    end
  end

  // inverse zerofiers of rows waiting for their row-end slots
  logic [ZINV_DEPTH-1:0][30:0] zinv_queue;
  logic [1:0] zinv_write;
  logic [1:0] zinv_read;
  logic [2:0] zinv_count;

  assign zinv_room = zinv_count != 3'(ZINV_DEPTH);
  assign row_zinv = zinv_queue[zinv_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zinv_write <= 2'd0;
      zinv_read <= 2'd0;
      zinv_count <= 3'd0;
    end else begin
      if (take_row_end) begin
        zinv_write <= zinv_write + 2'd1;
      end

      if (row_end_second) begin
        zinv_read <= zinv_read + 2'd1;
      end

      zinv_count <= zinv_count + {2'b0, take_row_end} - {2'b0, row_end_second};
    end
  end

  always_ff @(posedge clk) begin
    if (take_row_end) begin
      zinv_queue[zinv_write] <= buffer_value[30:0];
    end
  end

  assign busy = buffer_valid || pending_valid || current_active || solo_close || |row_end_schedule || row_end_second || zinv_count != 3'd0;

endmodule
