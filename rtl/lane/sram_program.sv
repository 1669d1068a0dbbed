// Operation store macro with the BIST port muxed in front

module sram_program (
  input  logic          clk,
  input  logic          enable,
  input  logic          write,
  input  logic [7:0]    address,
  input  logic [31:0]   write_data,
  output logic [31:0]   read_data,
  input  logic          bist_active,
  input  logic          bist_enable,
  input  logic          bist_write,
  input  logic [7:0]    bist_address,
  input  logic [31:0]   bist_write_data
);

  logic          ram_enable;
  logic          ram_write;
  logic [7:0]    ram_address;
  logic [31:0]   ram_write_data;

  assign ram_enable = bist_active ? bist_enable : enable;
  assign ram_write = bist_active ? bist_write : write;
  assign ram_address = bist_active ? bist_address : address;
  assign ram_write_data = bist_active ? bist_write_data : write_data;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data),
    .rd_out  (read_data)
  );

endmodule
