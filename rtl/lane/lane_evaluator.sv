// Constraint evaluator. It runs the stored program once for each row of a
// block in the trace window, one operation word a cycle and without gaps
// inside a row. The slot timing of the program then follows from fixed
// stages, since operands are read in stage 3, loads write the register file
// in stage 5 and multiply-add results in stage 10. When the term queue is
// full every stage holds at once, and the program cannot tell.

module lane_evaluator (
  input  logic            clk,
  input  logic            rst_n,

  // configuration
  input  logic            program_write,
  input  logic [7:0]      program_address,
  input  logic [31:0]     program_data,
  input  logic            constant_write,
  input  logic [3:0]      constant_index,
  input  logic [30:0]     constant_data,
  input  logic [8:0]      program_length,
  input  logic [8:0]      base_terms,
  input  logic [8:0]      ext_terms,
  input  logic            job_start,

  // trace window
  input  logic [1:0]      bank_full,
  input  logic [1:0][3:0] bank_coset,
  output logic            release_valid,
  output logic            release_bank,
  output logic            read_enable,
  output logic            read_bank,
  output logic [7:0]      read_address,
  input  logic [61:0]     read_data,

  // inverse zerofier
  output logic [3:0]      zinv_index,
  input  logic [30:0]     zinv_value,

  // extension unit
  output logic            item_valid,
  input  logic            item_ready,
  output logic [1:0]      item_kind,
  output logic [123:0]    item_value,
  output logic [7:0]      item_alpha,
  output logic [30:0]     item_zinv,
  input  logic            quotient_room,
  output logic            row_end_sent,

  // status
  output logic            error,
  output logic            holding,

  // BIST
  input  logic            bist_active,
  input  logic            bist_enable,
  input  logic            bist_write,
  input  logic [7:0]      bist_address,
  input  logic [31:0]     bist_write_data,
  output logic [31:0]     program_read_data
);

  // Must equal the LATENCY of mont_mac. The result is padded to stage 10.
  localparam int MAC_LATENCY = 5;
  localparam int RESULT_PAD = 6 - MAC_LATENCY;

  logic advance;
  logic queue_full;

  assign advance = !queue_full;

  logic [10:1] valid;

  // stage 0 fetch
  logic [7:0] pc;
  logic [2:0] row;
  logic       eval_bank;
  logic       fetch;
  logic       word_last;

  assign fetch = advance && bank_full[eval_bank] && program_length != 9'd0;
  assign word_last = {1'b0, pc} == program_length - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc <= '0;
      row <= '0;
      eval_bank <= 1'b0;
    end else if (fetch && word_last) begin
      pc <= '0;
      row <= row + 3'd1;
      if (row == 3'd7) begin
        eval_bank <= !eval_bank;
      end
    end else if (fetch) begin
      pc <= pc + 8'd1;
    end
  end

  logic [2:0] row_1;
  logic       bank_1;
  logic [3:0] coset_1;
  logic       last_1;
  logic       keep_load_1;
  logic       keep_mac_1;

  always_ff @(posedge clk) begin
    if (fetch) begin
      row_1 <= row;
      bank_1 <= eval_bank;
      coset_1 <= bank_coset[eval_bank];
      last_1 <= word_last;
      keep_load_1 <= {1'b0, pc} + 9'd3 < program_length;
      keep_mac_1 <= {1'b0, pc} + 9'd8 < program_length;
    end
  end

  // operation store
  logic [29:0] program_word;
  logic        program_issued;
  logic [29:0] program_shadow;

  sram_program u_program (
    .clk             (clk),
    .enable          (program_write || fetch),
    .write           (program_write),
    .address         (program_write ? program_address : pc),
    .write_data      (program_data),
    .read_data       (program_read_data),
    .bist_active     (bist_active),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // The macro drives its word only in the cycle after the read, so a copy
  // is kept for a stage 1 that is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_issued <= 1'b0;
    end else begin
      program_issued <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (program_issued) begin
      program_shadow <= program_read_data[29:0];
    end
  end

  assign program_word = program_issued ? program_read_data[29:0] : program_shadow;

  // stage 1 operation word
  logic [29:0] op_2;
  logic [2:0]  row_2;
  logic        bank_2;
  logic [3:0]  coset_2;
  logic        last_2;
  logic        keep_load_2;
  logic        keep_mac_2;

  always_ff @(posedge clk) begin
    if (advance && valid[1]) begin
      op_2 <= program_word;
      row_2 <= row_1;
      bank_2 <= bank_1;
      coset_2 <= coset_1;
      last_2 <= last_1;
      keep_load_2 <= keep_load_1;
      keep_mac_2 <= keep_mac_1;
    end
  end

  // stage 2 decode
  logic [3:0] op_rd;
  logic [3:0] op_ra;
  logic [3:0] op_rb;
  logic [3:0] op_rc;
  logic       op_b_const;
  logic       op_c_const;
  logic       op_mac;
  logic [1:0] op_emit;
  logic       op_load;
  logic       op_load_succ;
  logic [3:0] op_load_word;
  logic [2:0] op_load_pair;

  assign op_rd = op_2[3:0];
  assign op_ra = op_2[7:4];
  assign op_rb = op_2[11:8];
  assign op_rc = op_2[15:12];
  assign op_b_const = op_2[16];
  assign op_c_const = op_2[17];
  assign op_mac = op_2[18];
  assign op_emit = op_2[20:19];
  assign op_load = op_2[21];
  assign op_load_succ = op_2[22];
  assign op_load_word = op_2[26:23];
  assign op_load_pair = op_2[29:27];

  logic [3:0] ra_3;
  logic [3:0] rb_3;
  logic [3:0] rc_3;
  logic       b_const_3;
  logic       c_const_3;
  logic [3:0] rd_3;
  logic       mac_write_3;
  logic       emit_base_3;
  logic       emit_ext_3;
  logic       load_3;
  logic [7:0] load_address_3;
  logic [2:0] load_pair_3;
  logic       bank_3;
  logic [3:0] coset_3;
  logic       last_3;
  logic       block_end_3;

  // A dropped load does not read the bank at all.
  always_ff @(posedge clk) begin
    if (advance && valid[2]) begin
      ra_3 <= op_ra;
      rb_3 <= op_rb;
      rc_3 <= op_rc;
      b_const_3 <= op_b_const;
      c_const_3 <= op_c_const;
      rd_3 <= op_rd;
      mac_write_3 <= op_mac && keep_mac_2;
      emit_base_3 <= op_mac && op_emit == 2'd1;
      emit_ext_3 <= op_mac && op_emit == 2'd2;
      load_3 <= op_load && keep_load_2;
      load_address_3 <= {{1'b0, row_2} + {3'd0, op_load_succ}, op_load_word};
      load_pair_3 <= op_load_pair;
      bank_3 <= bank_2;
      coset_3 <= coset_2;
      last_3 <= last_2;
      block_end_3 <= last_2 && row_2 == 3'd7;
    end
  end

  // register file and constant store
  logic [30:0] registers [16];
  logic [30:0] constants [16];

  always_ff @(posedge clk) begin
    if (constant_write) begin
      constants[constant_index] <= constant_data;
    end
  end

  // stage 3 operand and trace reads
  logic [30:0] operand_a;
  logic [30:0] operand_b;
  logic [30:0] operand_c;

  assign operand_a = registers[ra_3];
  assign operand_b = b_const_3 ? constants[rb_3] : registers[rb_3];
  assign operand_c = c_const_3 ? constants[rc_3] : registers[rc_3];

  assign read_enable = advance && valid[3] && load_3;
  assign read_bank = bank_3;
  assign read_address = load_address_3;

  logic [30:0] a_4;
  logic [30:0] b_4;
  logic [30:0] c_4;
  logic [3:0]  rd_4;
  logic        mac_write_4;
  logic        emit_base_4;
  logic        emit_ext_4;
  logic        load_4;
  logic [2:0]  load_pair_4;
  logic        bank_4;
  logic [3:0]  coset_4;
  logic        last_4;
  logic        block_end_4;

  always_ff @(posedge clk) begin
    if (advance && valid[3]) begin
      a_4 <= operand_a;
      b_4 <= operand_b;
      c_4 <= operand_c;
      rd_4 <= rd_3;
      mac_write_4 <= mac_write_3;
      emit_base_4 <= emit_base_3;
      emit_ext_4 <= emit_ext_3;
      load_4 <= load_3;
      load_pair_4 <= load_pair_3;
      bank_4 <= bank_3;
      coset_4 <= coset_3;
      last_4 <= last_3;
      block_end_4 <= block_end_3;
    end
  end

  // stage 4 multiply-add issue, trace word
  logic        trace_issued;
  logic [61:0] trace_shadow;
  logic [61:0] trace_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_issued <= 1'b0;
    end else begin
      trace_issued <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (trace_issued) begin
      trace_shadow <= read_data;
    end
  end

  assign trace_word = trace_issued ? read_data : trace_shadow;

  // The multiplier holds while it carries no word, which saves its clock.
  logic        mac_advance;
  logic [30:0] mac_result;

  assign mac_advance = advance && |valid[4 +: MAC_LATENCY];

  mont_mac u_mac (
    .clk     (clk),
    .advance (mac_advance),
    .a       (a_4),
    .b       (b_4),
    .c       (c_4),
    .result  (mac_result)
  );

  // The bank is released once its last word has been read.
  assign release_valid = advance && valid[4] && block_end_4;
  assign release_bank = bank_4;

  logic        load_5;
  logic [2:0]  load_pair_5;
  logic [61:0] load_data_5;

  always_ff @(posedge clk) begin
    if (advance && valid[4]) begin
      load_5 <= load_4;
      load_pair_5 <= load_pair_4;
      load_data_5 <= trace_word;
    end
  end

  // stages 5 to 10 result tail
  logic [10:5][3:0] rd_tail;
  logic [10:5]      mac_write_tail;
  logic [10:5]      emit_base_tail;
  logic [10:5]      emit_ext_tail;
  logic [10:5][3:0] coset_tail;
  logic [10:5]      last_tail;

  always_ff @(posedge clk) begin
    if (advance && valid[4]) begin
      rd_tail[5] <= rd_4;
      mac_write_tail[5] <= mac_write_4;
      emit_base_tail[5] <= emit_base_4;
      emit_ext_tail[5] <= emit_ext_4;
      coset_tail[5] <= coset_4;
      last_tail[5] <= last_4;
    end
  end

  for (genvar s = 6; s <= 10; s++) begin : g_tail
    always_ff @(posedge clk) begin
      if (advance && valid[s-1]) begin
        rd_tail[s] <= rd_tail[s-1];
        mac_write_tail[s] <= mac_write_tail[s-1];
        emit_base_tail[s] <= emit_base_tail[s-1];
        emit_ext_tail[s] <= emit_ext_tail[s-1];
        coset_tail[s] <= coset_tail[s-1];
        last_tail[s] <= last_tail[s-1];
      end
    end
  end

  logic [30:0] result_pad [RESULT_PAD];

  always_ff @(posedge clk) begin
    if (advance && valid[10 - RESULT_PAD]) begin
      result_pad[0] <= mac_result;
    end
  end

  for (genvar s = 1; s < RESULT_PAD; s++) begin : g_pad
    always_ff @(posedge clk) begin
      if (advance && valid[10 - RESULT_PAD + s]) begin
        result_pad[s] <= result_pad[s-1];
      end
    end
  end

  // stage valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[9:1], fetch};
    end
  end

  // register writes
  logic [30:0] result_10;
  logic        mac_write_10;
  logic        load_write_5;

  assign result_10 = result_pad[RESULT_PAD-1];
  assign mac_write_10 = advance && valid[10] && mac_write_tail[10];
  assign load_write_5 = advance && valid[5] && load_5;

  // When a result and a load land on one register in the same slot, the
  // result is kept.
  for (genvar i = 0; i < 16; i++) begin : g_register
    always_ff @(posedge clk) begin
      if (mac_write_10 && rd_tail[10] == i) begin
        registers[i] <= result_10;
      end else if (load_write_5 && load_pair_5 == 3'(i / 2)) begin
        registers[i] <= load_data_5[31 * (i % 2) +: 31];
      end
    end
  end

  // stage 10 terms and row ends
  logic [1:0]  coefficient;
  logic [30:0] coefficients [3];
  logic [8:0]  base_count;
  logic [8:0]  ext_count;
  logic [7:0]  term_number;
  logic        emit_step;
  logic        base_term;
  logic        ext_term;
  logic        row_end;
  logic [8:0]  base_count_after;
  logic [8:0]  ext_count_after;
  logic [1:0]  coefficient_after;
  logic        count_mismatch;

  assign emit_step = advance && valid[10];
  assign base_term = emit_base_tail[10];
  assign ext_term = emit_ext_tail[10] && coefficient == 2'd3;
  assign row_end = last_tail[10];
  assign base_count_after = base_count + {8'd0, base_term};
  assign ext_count_after = ext_count + {8'd0, ext_term};
  assign coefficient_after = coefficient + {1'b0, emit_ext_tail[10]};
  assign count_mismatch = base_count_after != base_terms || ext_count_after != ext_terms || coefficient_after != 2'd0;

  for (genvar k = 0; k < 3; k++) begin : g_coefficient
    always_ff @(posedge clk) begin
      if (emit_step && emit_ext_tail[10] && coefficient == k) begin
        coefficients[k] <= result_10;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient <= '0;
      base_count <= '0;
      ext_count <= '0;
      term_number <= '0;
    end else if (emit_step && row_end) begin
      coefficient <= '0;
      base_count <= '0;
      ext_count <= '0;
      term_number <= '0;
    end else if (emit_step) begin
      coefficient <= coefficient_after;
      base_count <= base_count_after;
      ext_count <= ext_count_after;
      term_number <= term_number + {7'd0, base_term || ext_term};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end else if (job_start) begin
      error <= 1'b0;
    end else if (emit_step && row_end && count_mismatch) begin
      error <= 1'b1;
    end
  end

  // term queue
  logic push;
  logic queue_holding;

  assign push = emit_step && (base_term || ext_term || row_end);

  lane_term_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_term     (base_term || ext_term),
    .push_ext      (ext_term),
    .push_row_end  (row_end),
    .push_value    (ext_term ? {result_10, coefficients[2], coefficients[1], coefficients[0]} : {93'd0, result_10}),
    .push_alpha    (term_number),
    .push_coset    (coset_tail[10]),
    .full          (queue_full),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_kind     (item_kind),
    .item_value    (item_value),
    .item_alpha    (item_alpha),
    .item_coset    (zinv_index),
    .quotient_room (quotient_room),
    .row_end_sent  (row_end_sent),
    .holding       (queue_holding)
  );

  assign item_zinv = zinv_value;

  assign holding = |valid || queue_holding;

endmodule
