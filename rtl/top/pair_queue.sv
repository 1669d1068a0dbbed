// Two-entry queue. Each entry has its own clock gate in place of a load
// mux, which roughly halves the cells of a wide queue. An entry's gate is
// open while the entry is empty and next to be written, so it takes
// push_data on every edge until a push marks it valid. The gate enables
// then come from registers only: in trace_rx the push follows the
// trace_tvalid pin and in gather_stage the lane's gath_valid, both too late
// for a gate enable in the same cycle (run top-cts-2).

module pair_queue #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       valid;
  logic [1:0]       entry_clk;
  logic [WIDTH-1:0] data [2];

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_pointer == 1'(entry) && !valid[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[entry]) begin
      value <= push_data;
    end

    assign data[entry] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      valid <= 2'b00;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
        valid[write_pointer] <= 1'b1;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
        valid[read_pointer] <= 1'b0;
      end
    end
  end

  assign head_valid = valid[read_pointer];
  assign head_data = data[read_pointer];
  assign full = &valid;

endmodule
