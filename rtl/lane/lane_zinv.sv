// Inverse-zerofier table, one entry per coset

module lane_zinv (
  input  logic        clk,
  input  logic        write,
  input  logic [3:0]  write_index,
  input  logic [30:0] write_data,
  input  logic [3:0]  read_index,
  output logic [30:0] read_value
);

  logic [30:0] table_entry [16];

  always_ff @(posedge clk) begin
    if (write) begin
      table_entry[write_index] <= write_data;
    end
  end

  assign read_value = table_entry[read_index];

endmodule
