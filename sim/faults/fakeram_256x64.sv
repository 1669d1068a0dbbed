// fakeram_256x64 with an optional stuck-at cell, planted by plusargs

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];
  reg [63:0] word;

  // fault site
  string  site;
  reg     planted;
  integer stuck_address;
  integer stuck_bit;
  integer stuck_value;

  // The site is this instance's full path as %m prints it, so exactly one
  // macro of the design takes the fault.
  initial begin
    planted = 1'b0;
    if ($value$plusargs("stuck_site=%s", site) && site == $sformatf("%m")) begin
      if (!$value$plusargs("stuck_address=%d", stuck_address)
          || !$value$plusargs("stuck_bit=%d", stuck_bit)
          || !$value$plusargs("stuck_value=%d", stuck_value)) begin
        $display("STUCK_ERROR %m: stuck_address, stuck_bit and stuck_value are needed");
      end else if (stuck_address < 0 || stuck_address > 255 || stuck_bit < 0 || stuck_bit > 63
                   || stuck_value < 0 || stuck_value > 1) begin
        $display("STUCK_ERROR %m: address %0d bit %0d value %0d is outside the macro",
                 stuck_address, stuck_bit, stuck_value);
      end else begin
        planted = 1'b1;
        $display("STUCK %m address %0d bit %0d value %0d", stuck_address, stuck_bit, stuck_value);
      end
    end
  end

  // Writes replace the word. The kit's model ORs them into the old one.
  always @(posedge clk) begin
    if (ce_in) begin
      word = memory[addr_in];
      if (planted && addr_in == stuck_address[7:0]) begin
        word[stuck_bit] = stuck_value[0];
      end
      rd_out <= word;
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
