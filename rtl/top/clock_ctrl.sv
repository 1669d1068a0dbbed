// Clock and reset control: scan clock muxes, the band root gate, lane and
// stage gates at each tap, reset synchronizers and the lane reset chain.
// The root gate closes only when every unit reports idle. Every gate is held
// open from core reset until the reset chain and the lanes have been clocked
// through, so synchronous resets always land.

module clock_ctrl #(
  parameter int LANES = 8
) (
  input  logic             core_clk,
  input  logic             axil_clk,
  input  logic             scan_clk,
  input  logic             test_mode,
  input  logic             scan_en,
  input  logic             core_rst_n,
  input  logic             axil_rst_n,

  // gate requests
  input  logic             root_request,
  input  logic [LANES-1:0] lane_request,
  input  logic [LANES-1:0] deal_stage_request,
  input  logic [LANES-1:0] gather_stage_request,
  input  logic [LANES-1:0] cfg_stage_request,
  input  logic             job_setup,
  input  logic             zinv_request,

  // core clocks
  output logic             core_trunk_clk,
  output logic [LANES-1:0] lane_clk,
  output logic [LANES-1:0] deal_stage_clk,
  output logic [LANES-1:0] gather_stage_clk,
  output logic [LANES-1:0] cfg_stage_clk,
  output logic             zinv_clk,

  // core resets
  output logic             core_rst_sync_n,
  output logic             core_reset,
  output logic             reset_hold,
  output logic [LANES-1:0] lane_rst_n,

  // AXI4-Lite clock and resets
  output logic             axil_root_clk,
  output logic             axil_rst_sync_n,
  output logic             axil_reset,
  output logic             core_reset_axil
);

  // Cycles that the gates stay open after the core reset synchronizer
  // releases: the lane chain (LANES + 1), the lane's own port register and
  // internal reset stages, with margin.
  localparam int HOLD_CYCLES = LANES + 16;
  localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic core_root_clk;

  // scan clock muxes
  clock_mux u_core_mux (
    .clk_0   (core_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  clock_mux u_axil_mux (
    .clk_0   (axil_clk),
    .clk_1   (scan_clk),
    .select  (test_mode),
    .clk_out (axil_root_clk)
  );

  // core reset synchronizer and hold counter, ungated
  reset_sync #(.STAGES(3)) u_core_sync (
    .clk         (core_root_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  logic [HOLD_WIDTH-1:0] hold_count;

  always_ff @(posedge core_root_clk) begin
    if (!core_rst_sync_n) begin
      hold_count <= HOLD_WIDTH'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign reset_hold = !core_rst_sync_n || (hold_count != '0);

  // root gate of the band trunk
  logic             root_enable;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] gather_open;
  logic [LANES-1:0] tap_hold;
  logic             tap_request;

  // The root stays open until every gate below it has closed, so no gate
  // is left open with its enable register stopped.
  assign tap_request = (|lane_enable)
                     || (|gather_open)
                     || (|tap_hold)
                     || (|deal_stage_request)
                     || (|gather_stage_request)
                     || (|cfg_stage_request)
                     || zinv_request;

  always_ff @(posedge core_root_clk) begin
    root_enable <= reset_hold || root_request || tap_request;
  end

  clock_gate #(.DRIVE(4)) u_root_gate (
    .clk         (core_root_clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (core_trunk_clk)
  );

  // synchronous reset for the trunk logic
  always_ff @(posedge core_trunk_clk) begin
    core_reset <= !core_rst_sync_n;
  end

  // inverse-zerofier unit gate
  clock_gate u_zinv_gate (
    .clk         (core_trunk_clk),
    .enable      (zinv_request || reset_hold),
    .test_enable (scan_en),
    .gated_clk   (zinv_clk)
  );

  // taps, one per lane
  logic [LANES:0] reset_chain;

  always_ff @(posedge core_trunk_clk) begin
    reset_chain[0] <= core_rst_sync_n;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_tap

    // lane reset chain, west to east
    always_ff @(posedge core_trunk_clk) begin
      reset_chain[lane+1] <= reset_chain[lane];
    end

    assign lane_rst_n[lane] = reset_chain[lane+1];

    // The reset hold is decoded from the hold counter beside the root, and
    // sent straight to every stage gate it missed the gate enables of the
    // outer taps by up to 58 ps at SS (run top-route-3). Each tap registers
    // it from the tap before, so the stage gates see it a cycle later per
    // tap, well inside the reset's minimum length.
    if (lane == 0) begin : gen_hold_first
      always_ff @(posedge core_trunk_clk) begin
        tap_hold[lane] <= reset_hold;
      end
    end else begin : gen_hold_next
      always_ff @(posedge core_trunk_clk) begin
        tap_hold[lane] <= tap_hold[lane-1];
      end
    end

    // The lane gate enable is registered beside the gate on the trunk, so
    // its timing does not depend on the distance to the sequencer.
    always_ff @(posedge core_trunk_clk) begin
      lane_enable[lane] <= lane_request[lane] || reset_hold;
    end

    // A lane launches gath_valid only on an edge of its own clock, so the
    // gather stage gate stays open for the cycle after every cycle in which
    // the lane gate was open, and the stage captures the pulse. The request
    // from the stage itself then carries only register outputs.
    // The stages are also clocked while a job is set up. The sequencer's
    // setup flag is registered here beside the gate as well: decoded from
    // its state and sent across the band, it reached the outer taps' gates
    // about 90 ps late at SS (run top-signoff-3).
    always_ff @(posedge core_trunk_clk) begin
      gather_open[lane] <= lane_enable[lane] || job_setup;
    end

    // The lane gate drives the lane's clock pin (about 18 fF): an x2 gate
    // took 170 ps there (run top-cts-1).
    clock_gate #(.DRIVE(4)) u_lane_gate (
      .clk         (core_trunk_clk),
      .enable      (lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    // occupancy gates of the bus stages
    clock_gate u_deal_gate (
      .clk         (core_trunk_clk),
      .enable      (deal_stage_request[lane] || tap_hold[lane]),
      .test_enable (scan_en),
      .gated_clk   (deal_stage_clk[lane])
    );

    clock_gate u_gather_gate (
      .clk         (core_trunk_clk),
      .enable      (gather_stage_request[lane] || gather_open[lane] || tap_hold[lane]),
      .test_enable (scan_en),
      .gated_clk   (gather_stage_clk[lane])
    );

    clock_gate u_cfg_gate (
      .clk         (core_trunk_clk),
      .enable      (cfg_stage_request[lane] || tap_hold[lane]),
      .test_enable (scan_en),
      .gated_clk   (cfg_stage_clk[lane])
    );
  end

  // AXI4-Lite resets
  reset_sync #(.STAGES(2)) u_axil_sync (
    .clk         (axil_root_clk),
    .async_rst_n (axil_rst_n),
    .sync_rst_n  (axil_rst_sync_n)
  );

  // The AXI4-Lite slave holds its readies low during a core reset as well,
  // so core_rst_n gets its own synchronizer on axil_clk. Its output is
  // registered once more: the slave's readies and registers must see the
  // core reset begin at an axil_clk edge, where the host sees it too.
  logic core_rst_axil_n;

  reset_sync #(.STAGES(2)) u_core_axil_sync (
    .clk         (axil_root_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_axil_n)
  );

  always_ff @(posedge axil_root_clk) begin
    core_reset_axil <= !core_rst_axil_n;
  end

  always_ff @(posedge axil_root_clk) begin
    axil_reset <= !axil_rst_sync_n;
  end

endmodule
