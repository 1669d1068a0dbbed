// Deal buffer of two rows, drained one 64-bit word a cycle

module lane_deal_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic         beat_own,
  input  logic         beat_succ,
  input  logic [3:0]   beat_coset,
  input  logic [255:0] beat_data,
  output logic         head_valid,
  output logic         head_own,
  output logic         head_succ,
  output logic [3:0]   head_coset,
  output logic [1:0]   head_word_index,
  output logic [63:0]  head_word,
  input  logic         head_take,
  output logic         beat_drained,
  output logic         holding
);

  localparam int DEPTH = 8;

  logic [255:0] data [DEPTH];
  logic [DEPTH-1:0] own;
  logic [DEPTH-1:0] succ;
  logic [3:0] coset [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [1:0] word_index;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (beat_valid && write_pointer == i) begin
        data[i] <= beat_data;
        own[i] <= beat_own;
        succ[i] <= beat_succ;
        coset[i] <= beat_coset;
      end
    end
  end

  // pointers
  assign beat_drained = head_take && word_index == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      word_index <= '0;
    end else begin
      if (beat_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_take) begin
        word_index <= word_index + 2'd1;
      end
      if (beat_drained) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, beat_valid} - {3'd0, beat_drained};
    end
  end

  // head word
  assign head_valid = count != 4'd0;
  assign head_own = own[read_pointer];
  assign head_succ = succ[read_pointer];
  assign head_coset = coset[read_pointer];
  assign head_word_index = word_index;
  assign head_word = data[read_pointer][64 * word_index +: 64];
  assign holding = head_valid;

endmodule
