// Trace window of two ping-pong banks, each holding one block of 8 rows and
// its successor row (slot 8) at address slot * 16 + word. Words from the deal
// buffer fill one bank while the evaluator reads the other. A bank turns full
// when its 8 own rows and its successor are in, and the evaluator releases it
// after the last read of its block, so a filling bank is never read.

module lane_trace (
  input  logic            clk,
  input  logic            rst_n,

  // deal buffer head
  input  logic            head_valid,
  input  logic            head_own,
  input  logic            head_succ,
  input  logic [3:0]      head_coset,
  input  logic [1:0]      head_word_index,
  input  logic [63:0]     head_word,
  output logic            head_take,

  // evaluator side
  output logic [1:0]      bank_full,
  output logic [1:0][3:0] bank_coset,
  input  logic            release_valid,
  input  logic            release_bank,
  input  logic            read_enable,
  input  logic            read_bank,
  input  logic [7:0]      read_address,
  output logic [61:0]     read_data,
  output logic            holding,

  // BIST
  input  logic            bist_active,
  input  logic            bist_enable,
  input  logic            bist_write,
  input  logic [7:0]      bist_address,
  input  logic [63:0]     bist_write_data,
  output logic [1:0][63:0] bank_read_data
);

  logic       fill_bank;
  logic       other_bank;
  logic [3:0] own_rows;
  logic       succ_written;
  logic [1:0] row_beat;
  logic [1:0] full;

  // A row marked both (one active lane) closes the filling bank as its
  // successor and opens the other bank as its row 0, so it waits for both.
  logic both;
  logic beat_end;
  logic row_end;
  logic [3:0] own_rows_after;
  logic succ_after;
  logic block_complete;

  assign other_bank = ~fill_bank;
  assign both = head_own && head_succ;
  assign head_take = head_valid && !full[fill_bank] && !(both && full[other_bank]);
  assign beat_end = head_take && head_word_index == 2'd3;
  assign row_end = beat_end && row_beat == 2'd3;
  assign own_rows_after = own_rows + {3'd0, head_own && !head_succ};
  assign succ_after = succ_written || head_succ;
  assign block_complete = own_rows_after == 4'd8 && succ_after;

  // fill state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      own_rows <= '0;
      succ_written <= 1'b0;
      row_beat <= '0;
    end else begin
      if (beat_end) begin
        row_beat <= row_beat + 2'd1;
      end
      if (row_end && block_complete) begin
        fill_bank <= other_bank;
        own_rows <= {3'd0, both};
        succ_written <= 1'b0;
      end else if (row_end) begin
        own_rows <= own_rows_after;
        succ_written <= succ_after;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[b] <= 1'b0;
      end else if (row_end && block_complete && fill_bank == b) begin
        full[b] <= 1'b1;
      end else if (release_valid && release_bank == b) begin
        full[b] <= 1'b0;
      end
    end
  end

  assign bank_full = full;

  // block coset
  for (genvar b = 0; b < 2; b++) begin : g_coset
    always_ff @(posedge clk) begin
      if (head_take && head_own && (both ? other_bank : fill_bank) == b) begin
        bank_coset[b] <= head_coset;
      end
    end
  end

  // write stage
  logic [7:0] fill_address;
  logic [7:0] other_address;
  logic [1:0] write_enable;
  logic [1:0][7:0] write_address;
  logic [63:0] write_data;

  assign fill_address = {head_succ ? 4'd8 : own_rows, row_beat, head_word_index};
  assign other_address = {4'd0, row_beat, head_word_index};

  for (genvar b = 0; b < 2; b++) begin : g_write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[b] <= 1'b0;
      end else begin
        write_enable[b] <= head_take && (fill_bank == b || both);
      end
    end

    always_ff @(posedge clk) begin
      if (head_take) begin
        write_address[b] <= fill_bank == b ? fill_address : other_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      write_data <= head_word;
    end
  end

  // banks
  logic read_bank_last;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_last <= read_bank;
    end
  end

  sram_trace u_bank0 (
    .clk             (clk),
    .enable          (write_enable[0] || (read_enable && !read_bank)),
    .write           (write_enable[0]),
    .address         (write_enable[0] ? write_address[0] : read_address),
    .write_data      (write_data),
    .read_data       (bank_read_data[0]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_trace u_bank1 (
    .clk             (clk),
    .enable          (write_enable[1] || (read_enable && read_bank)),
    .write           (write_enable[1]),
    .address         (write_enable[1] ? write_address[1] : read_address),
    .write_data      (write_data),
    .read_data       (bank_read_data[1]),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // Bit 31 of a canonical column is always zero and is dropped here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_word = bank_read_data[read_bank_last];
  assign read_data = {read_word[62:32], read_word[30:0]};
  assign holding = |full || own_rows != 4'd0 || succ_written || |write_enable;

endmodule
