// Four-state reset check of cqe: control outputs known and held low in reset
`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam int LANES = `CQE_LANES;
  localparam int CORE_HIGH = 470;
  localparam int CORE_LOW = 471;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int READY_AXIL_CYCLES = 5;
  localparam int RELEASE_DELAY = 200;

  logic               core_clk;
  logic               axil_clk;
  logic               scan_clk;
  logic               core_rst_n;
  logic               axil_rst_n;
  logic               test_mode;
  logic               scan_en;
  logic [4*LANES+3:0] scan_in;
  wire  [4*LANES+3:0] scan_out;
  logic [255:0]       trace_tdata;
  logic               trace_tvalid;
  logic               trace_tlast;
  wire                trace_tready;
  wire  [127:0]       quot_tdata;
  wire                quot_tvalid;
  wire                quot_tlast;
  logic               quot_tready;
  logic [11:0]        axil_awaddr;
  logic               axil_awvalid;
  wire                axil_awready;
  logic [31:0]        axil_wdata;
  logic [3:0]         axil_wstrb;
  logic               axil_wvalid;
  wire                axil_wready;
  wire  [1:0]         axil_bresp;
  wire                axil_bvalid;
  logic               axil_bready;
  logic [11:0]        axil_araddr;
  logic               axil_arvalid;
  wire                axil_arready;
  wire  [31:0]        axil_rdata;
  wire  [1:0]         axil_rresp;
  wire                axil_rvalid;
  logic               axil_rready;
  wire                irq;

  cqe dut (
    .core_clk     (core_clk),
    .axil_clk     (axil_clk),
    .scan_clk     (scan_clk),
    .core_rst_n   (core_rst_n),
    .axil_rst_n   (axil_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .trace_tdata  (trace_tdata),
    .trace_tvalid (trace_tvalid),
    .trace_tlast  (trace_tlast),
    .trace_tready (trace_tready),
    .quot_tdata   (quot_tdata),
    .quot_tvalid  (quot_tvalid),
    .quot_tlast   (quot_tlast),
    .quot_tready  (quot_tready),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq)
  );

  // clocks: axil_clk toggles on every core_clk rising edge
  initial begin
    core_clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #CORE_LOW;
      core_clk = 1'b1;
      axil_clk = !axil_clk;
      #CORE_HIGH;
      core_clk = 1'b0;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #1300;
    forever #2500 scan_clk = !scan_clk;
  end

  // idle inputs
  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    trace_tdata = '0;
    trace_tvalid = 1'b0;
    trace_tlast = 1'b0;
    quot_tready = 1'b0;
    axil_awaddr = '0;
    axil_awvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
    axil_araddr = '0;
    axil_arvalid = 1'b0;
    axil_rready = 1'b0;
  end

  // checker state
  bit     powered;
  bit     known_window;
  bit     ready_due;
  integer checked;
  integer violations;

  wire [8:0] control = {trace_tready, quot_tvalid, quot_tlast, axil_awready, axil_wready,
                        axil_arready, axil_bvalid, axil_rvalid, irq};
  function automatic string name(input int bit_index);
    case (bit_index)
      8: return "trace_tready";
      7: return "quot_tvalid";
      6: return "quot_tlast";
      5: return "axil_awready";
      4: return "axil_wready";
      3: return "axil_arready";
      2: return "axil_bvalid";
      1: return "axil_rvalid";
      default: return "irq";
    endcase
  endfunction

  function automatic void violation(input int bit_index, input string rule);
    violations++;
    if (violations <= 10)
      $display("VIOLATION %0t ps: %s is %b, %s", $time, name(bit_index), control[bit_index], rule);
  endfunction

  // Bit positions in control, most significant first
  localparam int TRACE_TREADY = 8;
  localparam int QUOT_TVALID = 7;
  localparam int AWREADY = 5;
  localparam int WREADY = 4;
  localparam int ARREADY = 3;
  localparam int BVALID = 2;
  localparam int RVALID = 1;
  localparam int IRQ = 0;

  function automatic void expect_value(input int bit_index, input logic value, input string rule);
    if (control[bit_index] !== value)
      violation(bit_index, rule);
  endfunction

  // A core reset takes the readies down at the first axil_clk edge after
  // core_rst_n falls, so they are judged from that edge on.
  bit core_reset_at_edge;

  always @(posedge axil_clk) begin
    core_reset_at_edge = core_rst_n !== 1'b1;
  end

  always @(negedge core_clk) begin
    if (powered) begin
      checked++;
      if (known_window) begin
        for (int index = 0; index < 9; index++)
          if (control[index] !== 1'b0 && control[index] !== 1'b1)
            violation(index, "unknown");
      end

      // No job is started, so the streams stay closed throughout.
      expect_value(TRACE_TREADY, 1'b0, "not low before the first job");
      expect_value(QUOT_TVALID, 1'b0, "not low before the first job");

      if (core_reset_at_edge || axil_rst_n !== 1'b1) begin
        expect_value(AWREADY, 1'b0, "not low while a reset is active");
        expect_value(WREADY, 1'b0, "not low while a reset is active");
        expect_value(ARREADY, 1'b0, "not low while a reset is active");
      end

      if (axil_rst_n !== 1'b1) begin
        expect_value(BVALID, 1'b0, "not low while axil_rst_n is active");
        expect_value(RVALID, 1'b0, "not low while axil_rst_n is active");
        expect_value(IRQ, 1'b0, "not low while axil_rst_n is active");
      end

      if (ready_due) begin
        expect_value(AWREADY, 1'b1, "still low 4 axil_clk cycles after the resets");
        expect_value(WREADY, 1'b1, "still low 4 axil_clk cycles after the resets");
        expect_value(ARREADY, 1'b1, "still low 4 axil_clk cycles after the resets");
      end
    end
  end

  // reset pulses at their minimum lengths, asserted between clock edges
  task automatic core_reset;
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #RELEASE_DELAY core_rst_n = 1'b1;
  endtask

  task automatic axil_reset;
    axil_rst_n = 1'b0;
    repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
    #RELEASE_DELAY axil_rst_n = 1'b1;
  endtask

  task automatic wait_for_readies;
    repeat (READY_AXIL_CYCLES) @(posedge axil_clk);
    ready_due = 1'b1;
  endtask

  bit     reset_core;
  bit     reset_axil;
  integer cycles;

  initial begin
    reset_core = $test$plusargs("reset_core");
    reset_axil = $test$plusargs("reset_axil");
    if (!reset_core && !reset_axil) $fatal(1, "no reset under test (+reset_core, +reset_axil)");
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    checked = 0;
    violations = 0;
    known_window = 1'b0;
    ready_due = 1'b0;

    // power-up: both resets from an unknown level
    core_rst_n = 1'bx;
    axil_rst_n = 1'bx;
    #100;
    powered = 1'b1;
    fork
      core_reset();
      axil_reset();
    join
    fork
      wait_for_readies();
      begin
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        known_window = 1'b1;
      end
    join
    repeat (100) @(posedge core_clk);

    // the reset under test, from a running state
    #300;
    ready_due = 1'b0;
    fork
      if (reset_core) core_reset();
      if (reset_axil) axil_reset();
    join
    wait_for_readies();
    repeat (cycles) @(posedge core_clk);

    $display("XCHECK core=%0d axil=%0d checked=%0d violations=%0d", reset_core, reset_axil, checked, violations);
    $finish;
  end

endmodule
