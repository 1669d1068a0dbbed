// One register stage of the deal bus, beside its lane

module dealer_stage #(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic             clk,
  input  logic             reset,

  // from the west
  input  logic             in_valid,
  input  logic [LANES-1:0] in_own,
  input  logic [LANES-1:0] in_succ,
  input  logic [3:0]       in_coset,
  input  logic [255:0]     in_data,

  // to the east
  output logic             out_valid,
  output logic [LANES-1:0] out_own,
  output logic [LANES-1:0] out_succ,
  output logic [3:0]       out_coset,
  output logic [255:0]     out_data,

  // occupancy, for the stage gate
  output logic             busy,

  // lane port
  output logic             deal_valid,
  output logic             deal_own,
  output logic             deal_succ,
  output logic [3:0]       deal_coset,
  output logic [255:0]     deal_data
);

  logic             lane_hit;
  logic             east_hit;
  logic [LANES-1:0] east_mask;

  // A beat travels east only as far as its last target lane.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_east
    assign east_mask[lane] = (lane > INDEX) && (in_own[lane] || in_succ[lane]);
  end

  assign lane_hit = in_valid && (in_own[INDEX] || in_succ[INDEX]);
  assign east_hit = in_valid && (|east_mask);

  always_ff @(posedge clk) begin
    if (reset) begin
      deal_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      deal_valid <= lane_hit;
      out_valid <= east_hit;
    end
  end

  always_ff @(posedge clk) begin
    out_own <= in_own;
    out_succ <= in_succ;
    out_coset <= in_coset;
    out_data <= in_data;
  end

  assign deal_own = out_own[INDEX];
  assign deal_succ = out_succ[INDEX];
  assign deal_coset = out_coset;
  assign deal_data = out_data;

  // The stage must be clocked for a beat coming in and once more to clear
  // its valids.
  assign busy = in_valid || deal_valid || out_valid;

endmodule
