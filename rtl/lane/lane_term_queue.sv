// Term queue between the evaluator and the extension unit. An entry holds a
// term, a row end, or a term followed by its row end; the term goes out
// first. A row end goes out only when the gather queue has room for its
// quotient, because the extension unit cannot be stopped once it has one.

module lane_term_queue (
  input  logic         clk,
  input  logic         rst_n,

  // evaluator side
  input  logic         push,
  input  logic         push_term,
  input  logic         push_ext,
  input  logic         push_row_end,
  input  logic [123:0] push_value,
  input  logic [7:0]   push_alpha,
  input  logic [30:0]  push_zinv,
  output logic         full,

  // extension unit side
  output logic         item_valid,
  input  logic         item_ready,
  output logic [1:0]   item_kind,
  output logic [123:0] item_value,
  output logic [7:0]   item_alpha,
  output logic [30:0]  item_zinv,

  // gather room
  input  logic         quotient_room,
  output logic         row_end_sent,
  output logic         holding
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] term;
  logic [DEPTH-1:0] ext;
  logic [DEPTH-1:0] row_end;
  logic [123:0] value [DEPTH];
  logic [7:0] alpha [DEPTH];
  logic [30:0] zinv [DEPTH];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic term_sent;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == i) begin
        term[i] <= push_term;
        ext[i] <= push_ext;
        row_end[i] <= push_row_end;
        value[i] <= push_value;
        alpha[i] <= push_alpha;
        zinv[i] <= push_zinv;
      end
    end
  end

  // head
  logic term_part;
  logic accept;
  logic pop;

  assign term_part = term[read_pointer] && !term_sent;
  assign item_valid = count != 3'd0 && (term_part || quotient_room);
  assign item_kind = term_part ? {1'b0, ext[read_pointer]} : 2'd2;
  assign item_value = value[read_pointer];
  assign item_alpha = alpha[read_pointer];
  assign item_zinv = zinv[read_pointer];
  assign accept = item_valid && item_ready;
  assign pop = accept && !(term_part && row_end[read_pointer]);
  assign row_end_sent = accept && !term_part;

  // pointers
  logic [2:0] count_next;

  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
      term_sent <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      full <= count_next == 3'(DEPTH);
      if (pop) begin
        term_sent <= 1'b0;
      end else if (accept) begin
        term_sent <= 1'b1;
      end
    end
  end

  assign holding = count != 3'd0;

endmodule
