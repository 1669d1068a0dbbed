module cqe (core_clk, axil_clk, scan_clk, core_rst_n, axil_rst_n, test_mode, scan_en, scan_in, scan_out,
  trace_tdata, trace_tvalid, trace_tlast, trace_tready, quot_tdata, quot_tvalid, quot_tlast, quot_tready,
  axil_awaddr, axil_awvalid, axil_awready, axil_wdata, axil_wstrb, axil_wvalid, axil_wready, axil_bresp,
  axil_bvalid, axil_bready, axil_araddr, axil_arvalid, axil_arready, axil_rdata, axil_rresp, axil_rvalid,
  axil_rready, irq);
  input core_clk;
  input axil_clk;
  input scan_clk;
  input core_rst_n;
  input axil_rst_n;
  input test_mode;
  input scan_en;
  input [35:0] scan_in;
  output [35:0] scan_out;
  input [255:0] trace_tdata;
  input trace_tvalid;
  input trace_tlast;
  output trace_tready;
  output [127:0] quot_tdata;
  output quot_tvalid;
  output quot_tlast;
  input quot_tready;
  input [11:0] axil_awaddr;
  input axil_awvalid;
  output axil_awready;
  input [31:0] axil_wdata;
  input [3:0] axil_wstrb;
  input axil_wvalid;
  output axil_wready;
  output [1:0] axil_bresp;
  output axil_bvalid;
  input axil_bready;
  input [11:0] axil_araddr;
  input axil_arvalid;
  output axil_arready;
  output [31:0] axil_rdata;
  output [1:0] axil_rresp;
  output axil_rvalid;
  input axil_rready;
  output irq;

  reg open;
  reg irq_status;

  always @(posedge axil_clk)
    open <= axil_rst_n & core_rst_n;

  // the fault: IRQ_STATUS has no reset, so irq stays unknown
  always @(posedge axil_clk)
    irq_status <= irq_status | (axil_awvalid & axil_wvalid);

  assign axil_awready = open & axil_rst_n & core_rst_n;
  assign axil_wready = axil_awready;
  assign axil_arready = axil_awready;
  assign axil_bvalid = 1'b0;
  assign axil_bresp = 2'b00;
  assign axil_rvalid = 1'b0;
  assign axil_rresp = 2'b00;
  assign axil_rdata = 32'd0;
  assign irq = irq_status;
  assign trace_tready = 1'b0;
  assign quot_tvalid = 1'b0;
  assign quot_tlast = 1'b0;
  assign quot_tdata = 128'd0;
  assign scan_out = 36'd0;
endmodule
