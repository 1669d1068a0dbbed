// 31 x 31 unsigned multiplier in two stages, product left as a sum and a carry row

module carry_save_multiplier (
  input  logic        clk,
  input  logic        advance,
  input  logic [30:0] multiplicand,
  input  logic [30:0] multiplier,
  output logic [61:0] sum,
  output logic [61:0] carry
);

  // partial products
  logic [30:0][61:0] partial;

  for (genvar i = 0; i < 31; i++) begin : g_partial
    assign partial[i] = {31'b0, multiplicand & {31{multiplier[i]}}} << i;
  end

  // first stage: 31 rows to 7
  logic [20:0][61:0] layer1;
  logic [13:0][61:0] layer2;
  logic [9:0][61:0]  layer3;
  logic [6:0][61:0]  layer4;

  csa_layer #(.ROWS(31), .WIDTH(62)) u_layer1 (.rows_in(partial), .rows_out(layer1));
  csa_layer #(.ROWS(21), .WIDTH(62)) u_layer2 (.rows_in(layer1),  .rows_out(layer2));
  csa_layer #(.ROWS(14), .WIDTH(62)) u_layer3 (.rows_in(layer2),  .rows_out(layer3));
  csa_layer #(.ROWS(10), .WIDTH(62)) u_layer4 (.rows_in(layer3),  .rows_out(layer4));

  logic [6:0][61:0] middle;

  always_ff @(posedge clk) begin
    if (advance) begin
      middle <= layer4;
    end
  end

  // second stage: 7 rows to 2
  logic [4:0][61:0] layer5;
  logic [3:0][61:0] layer6;
  logic [2:0][61:0] layer7;
  logic [1:0][61:0] layer8;

  csa_layer #(.ROWS(7), .WIDTH(62)) u_layer5 (.rows_in(middle), .rows_out(layer5));
  csa_layer #(.ROWS(5), .WIDTH(62)) u_layer6 (.rows_in(layer5), .rows_out(layer6));
  csa_layer #(.ROWS(4), .WIDTH(62)) u_layer7 (.rows_in(layer6), .rows_out(layer7));
  csa_layer #(.ROWS(3), .WIDTH(62)) u_layer8 (.rows_in(layer7), .rows_out(layer8));

  always_ff @(posedge clk) begin
    if (advance) begin
      sum <= layer8[0];
      carry <= layer8[1];
    end
  end

endmodule
