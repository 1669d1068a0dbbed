// Configuration bus to the lanes: an arbiter over the three writers (job
// sequencer, inverse-zerofier unit, host store loads) and a register stage
// beside each lane, west to east. A lane whose gate may be closed is woken
// first. The bus asks for the lane gates of every selected lane, waits
// until they are open, and keeps them open until the last write has passed
// the lane's port and its store.

module cfg_bus #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_hold,
  input  logic [LANES-1:0] stage_clk,

  // job sequencer
  input  logic             seq_valid,
  input  logic [LANES-1:0] seq_select,
  input  logic [11:0]      seq_addr,
  input  logic [31:0]      seq_data,
  output logic             seq_ready,

  // inverse-zerofier table
  input  logic             zinv_valid,
  input  logic [LANES-1:0] zinv_select,
  input  logic [11:0]      zinv_addr,
  input  logic [31:0]      zinv_data,
  output logic             zinv_ready,

  // host store loads, a toggle handshake with the AXI4-Lite domain
  input  logic             load_request,
  input  logic [LANES-1:0] load_select,
  input  logic [11:0]      load_addr,
  input  logic [31:0]      load_data,
  output logic             load_done,

  // lane gates and stage gates
  output logic [LANES-1:0] wake,
  output logic [LANES-1:0] stage_request,
  output logic             busy,

  // lane ports
  output logic [LANES-1:0] cfg_valid,
  output logic [LANES-1:0] cfg_sel,
  output logic [11:0]      cfg_addr [LANES],
  output logic [31:0]      cfg_data [LANES]
);

  // Two cycles from the wake register to an open lane gate (the enable
  // register beside the gate, then the gate's latch), and the write needs
  // one more to reach stage 0.
  localparam int WAKE_CYCLES = 2;
  localparam int HOLD_CYCLES = LANES + 12;

  // arbiter
  logic             load_pending;
  logic             request;
  logic [LANES-1:0] request_select;
  logic [11:0]      request_addr;
  logic [31:0]      request_data;

  // A pending load is held off until the reset chain has released the
  // lanes.
  assign load_pending = (load_request != load_done) && !reset_hold;

  always_comb begin
    request = 1'b1;
    if (seq_valid) begin
      request_select = seq_select;
      request_addr = seq_addr;
      request_data = seq_data;
    end else if (zinv_valid) begin
      request_select = zinv_select;
      request_addr = zinv_addr;
      request_data = zinv_data;
    end else begin
      request = load_pending;
      request_select = load_select;
      request_addr = load_addr;
      request_data = load_data;
    end
  end

  // lane wake
  logic [1:0]  wake_count;
  logic [4:0]  hold_count;
  logic        covered;
  logic        issue;

  assign covered = (request_select & ~wake) == '0;
  assign issue = request && covered && wake_count == 2'(WAKE_CYCLES) && !reset_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      wake <= '0;
      wake_count <= '0;
      hold_count <= '0;
    end else begin
      if (request && !covered) begin
        wake <= wake | request_select;
        wake_count <= '0;
      end else if (wake_count != 2'(WAKE_CYCLES)) begin
        wake_count <= wake_count + 1'b1;
      end else if (!request && hold_count == '0) begin
        wake <= '0;
      end

      if (issue) begin
        hold_count <= 5'(HOLD_CYCLES);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 1'b1;
      end
    end
  end

  assign seq_ready = issue && seq_valid;
  assign zinv_ready = issue && !seq_valid && zinv_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_done <= load_request;
    end else if (issue && !seq_valid && !zinv_valid) begin
      load_done <= load_request;
    end
  end

  // bus stages, west to east
  logic             stage_valid [LANES+1];
  logic [LANES-1:0] stage_select [LANES+1];
  logic [11:0]      stage_addr [LANES+1];
  logic [31:0]      stage_data [LANES+1];

  assign stage_valid[0] = issue;
  assign stage_select[0] = request_select;
  assign stage_addr[0] = request_addr;
  assign stage_data[0] = request_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_stage
    logic             lane_write;
    logic             east_valid;
    logic             east_hit;
    logic [LANES-1:0] east_mask;
    logic [LANES-1:0] select;
    logic [11:0]      addr;
    logic [31:0]      data;

    for (genvar other = 0; other < LANES; other++) begin : gen_east
      assign east_mask[other] = (other > lane) && stage_select[lane][other];
    end

    assign east_hit = stage_valid[lane] && (|east_mask);

    always_ff @(posedge stage_clk[lane]) begin
      if (reset) begin
        lane_write <= 1'b0;
        east_valid <= 1'b0;
      end else begin
        lane_write <= stage_valid[lane] && stage_select[lane][lane];
        east_valid <= east_hit;
      end
    end

    always_ff @(posedge stage_clk[lane]) begin
      select <= stage_select[lane];
      addr <= stage_addr[lane];
      data <= stage_data[lane];
    end

    assign stage_valid[lane+1] = east_valid;
    assign stage_select[lane+1] = select;
    assign stage_addr[lane+1] = addr;
    assign stage_data[lane+1] = data;
    assign cfg_valid[lane] = lane_write;
    assign cfg_sel[lane] = select[lane];
    assign cfg_addr[lane] = addr;
    assign cfg_data[lane] = data;
    // The first stage's gate opens on the wake register rather than on the
    // issue, which the arbiter decodes within the cycle from the sequencer's
    // state and which reached the westmost gate 254 ps late (run top-cts-4).
    // Every issued write with a lane selected has its lanes in wake.
    if (lane == 0) begin : gen_first
      assign stage_request[lane] = (|wake) || lane_write || east_valid;
    end else begin : gen_next
      assign stage_request[lane] = stage_valid[lane] || lane_write || east_valid;
    end
  end

  assign busy = request || (wake != '0) || (|stage_request);

endmodule
