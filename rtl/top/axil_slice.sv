// Register slice for one AXI4-Lite request channel at the south pins. A
// request is taken into the register while the register file is ready for
// it and the register is empty, and handed on in a later cycle. The pin's
// valid and payload pass one gate before a flop, and the ready at the pin
// keeps the register file's rules (one write and one read at a time, low
// in reset) with one cycle added.

module axil_slice #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  assign in_ready = out_ready && !out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
