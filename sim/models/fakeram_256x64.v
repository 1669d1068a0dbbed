// Simulation model of the fakeram_256x64 single-port macro

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];

  integer index;

  // An unknown enable, write or address poisons the whole array, so a
  // four-state run shows the fault instead of hiding it.
  always @(posedge clk) begin
    if (ce_in === 1'bx) begin
      for (index = 0; index < 256; index = index + 1)
        memory[index] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {64{1'bx}};
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
