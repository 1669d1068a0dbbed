// Sum of two canonical residues mod p

module ext_modular_add (
  input  logic [30:0] x,
  input  logic [30:0] y,
  output logic [30:0] total
);

  localparam logic [31:0] MODULUS = 32'h7800_0001;

  // x + y and x + y - p side by side, the second through one carry-save layer
  logic [31:0] plain;
  logic [2:0][32:0] reduced_rows;
  logic [1:0][32:0] reduced_pair;
  logic [32:0] reduced;

  prefix_adder #(.WIDTH(32)) u_plain (
    .x         ({1'b0, x}),
    .y         ({1'b0, y}),
    .carry_in  (1'b0),
    .total     (plain),
    .carry_out ()
  );

  assign reduced_rows[0] = {2'b0, x};
  assign reduced_rows[1] = {2'b0, y};
  assign reduced_rows[2] = ~{1'b0, MODULUS};

  csa_layer #(.ROWS(3), .WIDTH(33)) u_layer (.rows_in(reduced_rows), .rows_out(reduced_pair));

  prefix_adder #(.WIDTH(33)) u_reduced (
    .x         (reduced_pair[0]),
    .y         (reduced_pair[1]),
    .carry_in  (1'b1),
    .total     (reduced),
    .carry_out ()
  );

  assign total = reduced[32] ? plain[30:0] : reduced[30:0];

endmodule
