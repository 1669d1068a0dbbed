// Term queue between the evaluator and the extension unit. An entry holds a
// term, a row end, or a term with the row end that follows it, and the term
// goes out first. A row end goes out only when the gather queue has room for
// its quotient, because the extension unit cannot be stopped once it has one.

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
  input  logic [3:0]   push_coset,
  output logic         full,

  // extension unit side
  output logic         item_valid,
  input  logic         item_ready,
  output logic [1:0]   item_kind,
  output logic [123:0] item_value,
  output logic [7:0]   item_alpha,
  output logic [3:0]   item_coset,

  // gather room
  input  logic         quotient_room,
  output logic         row_end_sent,
  output logic         holding
);

  localparam int DEPTH = 8;
  localparam int POINTER = $clog2(DEPTH);

  logic [DEPTH-1:0] term;
  logic [DEPTH-1:0] ext;
  logic [DEPTH-1:0] row_end;
  logic [123:0] value [DEPTH];
  logic [7:0] alpha [DEPTH];
  logic [3:0] coset [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0] count;
  logic term_sent;

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push && write_pointer == POINTER'(i)) begin
        term[i] <= push_term;
        ext[i] <= push_ext;
        row_end[i] <= push_row_end;
        value[i] <= push_value;
        alpha[i] <= push_alpha;
        coset[i] <= push_coset;
      end
    end
  end

  // head
  logic term_part;
  logic accept;
  logic pop;

  assign term_part = term[read_pointer] && !term_sent;
  assign item_valid = count != '0 && (term_part || quotient_room);
  assign item_kind = term_part ? {1'b0, ext[read_pointer]} : 2'd2;
  assign item_value = value[read_pointer];
  assign item_alpha = alpha[read_pointer];
  assign item_coset = coset[read_pointer];
  assign accept = item_valid && item_ready;
  assign pop = accept && !(term_part && row_end[read_pointer]);
  assign row_end_sent = accept && !term_part;

  // pointers
  logic [POINTER:0] count_next;

  assign count_next = count + (POINTER+1)'(push) - (POINTER+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
      term_sent <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      full <= count_next == (POINTER+1)'(DEPTH);
      if (pop) begin
        term_sent <= 1'b0;
      end else if (accept) begin
        term_sent <= 1'b1;
      end
    end
  end

  assign holding = count != '0;

endmodule
