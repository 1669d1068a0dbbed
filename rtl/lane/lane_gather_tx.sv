// Quotient queue towards the gather chain, sent against the top's credits

module lane_gather_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         row_end_sent,
  input  logic         quotient_valid,
  input  logic [123:0] quotient,
  input  logic         credit_return,
  output logic         room,
  output logic         send,
  output logic [127:0] send_data,
  output logic         holding
);

  logic [123:0] entry [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] in_flight;
  logic [1:0] credits;

  // storage
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (quotient_valid && write_pointer == i) begin
        entry[i] <= quotient;
      end
    end
  end

  // Row ends in the extension unit count against the queue, since their
  // quotients arrive without a handshake.
  assign room = count + in_flight < 2'd2;
  assign send = count != 2'd0 && credits != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      in_flight <= '0;
      credits <= 2'd2;
    end else begin
      if (quotient_valid) begin
        write_pointer <= !write_pointer;
      end
      if (send) begin
        read_pointer <= !read_pointer;
      end
      count <= count + {1'b0, quotient_valid} - {1'b0, send};
      in_flight <= in_flight + {1'b0, row_end_sent} - {1'b0, quotient_valid};
      credits <= credits + {1'b0, credit_return} - {1'b0, send};
    end
  end

  // coefficients zero-extended to 32 bits
  for (genvar k = 0; k < 4; k++) begin : g_coefficient
    assign send_data[32 * k +: 32] = {1'b0, entry[read_pointer][31 * k +: 31]};
  end

  assign holding = count != 2'd0 || in_flight != 2'd0;

endmodule
