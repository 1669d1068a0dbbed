// Combine and fold weight of each product in each accumulator, by slot.
// Extension slots multiply (a0 b0, a2 b2), (a1 b1, a3 b3), the two low and
// high middle products, the two cross products, then the middle of the
// cross terms. Their weights follow from the Karatsuba combine and the fold
// x^4 = 11, so e0 = d0 + 11 d4, e1 = d1 + 11 d5, e2 = d2 + 11 d6, e3 = d3.

module ext_weights (
  input  logic           term,
  input  logic           extension,
  input  logic [2:0]     slot,
  output logic [3:0][2:0] first_weight,    // {eleven, negate, enable} per accumulator
  output logic [3:0][2:0] second_weight
);

  localparam logic [2:0] NONE = 3'b000;
  localparam logic [2:0] PLUS_ONE = 3'b001;
  localparam logic [2:0] MINUS_ONE = 3'b011;
  localparam logic [2:0] PLUS_ELEVEN = 3'b101;
  localparam logic [2:0] MINUS_ELEVEN = 3'b111;

  always_comb begin
    first_weight = {4{NONE}};
    second_weight = {4{NONE}};

    if (term && !extension) begin
      if (slot[0]) begin
        first_weight[2] = PLUS_ONE;
        second_weight[3] = PLUS_ONE;
      end else begin
        first_weight[0] = PLUS_ONE;
        second_weight[1] = PLUS_ONE;
      end
    end else if (term) begin
      case (slot)
        3'd0: begin
          first_weight = {PLUS_ONE, MINUS_ONE, MINUS_ONE, PLUS_ONE};
          second_weight = {PLUS_ONE, MINUS_ONE, MINUS_ELEVEN, PLUS_ELEVEN};
        end
        3'd1: begin
          first_weight = {PLUS_ONE, PLUS_ONE, MINUS_ONE, MINUS_ELEVEN};
          second_weight = {PLUS_ONE, PLUS_ELEVEN, MINUS_ELEVEN, MINUS_ELEVEN};
        end
        3'd2: begin
          first_weight = {MINUS_ONE, NONE, PLUS_ONE, NONE};
          second_weight = {MINUS_ONE, NONE, PLUS_ELEVEN, NONE};
        end
        3'd3: begin
          first_weight = {MINUS_ONE, PLUS_ONE, NONE, NONE};
          second_weight = {MINUS_ONE, NONE, NONE, PLUS_ELEVEN};
        end
        default: begin
          first_weight = {PLUS_ONE, NONE, NONE, NONE};
        end
      endcase
    end
  end

endmodule
