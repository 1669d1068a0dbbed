// Quotient gather: the ordered chain of stages west to east and the
// AXI4-Stream master at the east pins

module gather #(
  parameter int LANES = 8
) (
  input  logic             reset,
  input  logic             rst_sync_n,
  input  logic             test_enable,
  input  logic [LANES-1:0] stage_clk,

  // job
  input  logic             job_start,
  input  logic [4:0]       log_n,
  input  logic [3:0]       active_lanes,
  output logic [24:0]      quotients_out,
  output logic             busy,

  // stage gates
  output logic [LANES-1:0] stage_request,

  // AXI4-Stream master
  output logic [127:0]     quot_tdata,
  output logic             quot_tvalid,
  output logic             quot_tlast,
  input  logic             quot_tready,

  // lane ports
  input  logic [LANES-1:0] gath_valid,
  input  logic [127:0]     gath_data [LANES],
  output logic [LANES-1:0] gath_ready
);

  logic         chain_valid [LANES+1];
  logic [129:0] chain_item [LANES+1];
  logic         chain_pop [LANES+1];
  logic [LANES-1:0] stage_busy;
  logic [LANES-1:0] stage_occupied;

  assign chain_valid[0] = 1'b0;
  assign chain_item[0] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_stage
    gather_stage #(
      .INDEX (lane)
    ) u_stage (
      .clk          (stage_clk[lane]),
      .reset        (reset),
      .test_enable  (test_enable),
      .job_start    (job_start),
      .log_n        (log_n),
      .active_lanes (active_lanes),
      .in_valid     (chain_valid[lane]),
      .in_item      (chain_item[lane]),
      .in_pop       (chain_pop[lane]),
      .out_valid    (chain_valid[lane+1]),
      .out_item     (chain_item[lane+1]),
      .out_pop      (chain_pop[lane+1]),
      .busy         (stage_busy[lane]),
      .occupied     (stage_occupied[lane]),
      .gath_valid   (gath_valid[lane]),
      .gath_data    (gath_data[lane]),
      .gath_ready   (gath_ready[lane])
    );
  end

  // east port register, on the last stage's clock
  logic         port_clk;
  logic         port_load;
  logic         port_load_clk;
  logic         port_valid;
  logic         port_last;
  logic         port_pop;

  assign port_clk = stage_clk[LANES-1];
  assign port_load = chain_valid[LANES] && !port_valid;
  assign chain_pop[LANES] = port_load;
  assign port_pop = quot_tvalid && quot_tready;

  clock_gate u_port_gate (
    .clk         (port_clk),
    .enable      (port_load),
    .test_enable (test_enable),
    .gated_clk   (port_load_clk)
  );

  always_ff @(posedge port_load_clk) begin
    quot_tdata <= chain_item[LANES][127:0];
    port_last <= chain_item[LANES][129];
  end

  always_ff @(posedge port_clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else if (port_load) begin
      port_valid <= 1'b1;
    end else if (port_pop) begin
      port_valid <= 1'b0;
    end
  end

  assign quot_tvalid = port_valid && rst_sync_n;
  assign quot_tlast = port_valid && port_last;

  always_ff @(posedge port_clk) begin
    if (reset || job_start) begin
      quotients_out <= '0;
    end else if (port_pop) begin
      quotients_out <= quotients_out + 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_request
    if (lane == LANES - 1) begin : gen_port
      assign stage_request[lane] = stage_occupied[lane] || port_valid;
    end else begin : gen_inner
      assign stage_request[lane] = stage_occupied[lane];
    end
  end

  assign busy = |stage_busy || port_valid;

endmodule
