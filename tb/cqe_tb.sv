// Self-checking top-level testbench of the CQE

module cqe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cqe_ref::*;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] BIST_RESULT = 12'h014;
  localparam logic [11:0] CONFIG = 12'h018;
  localparam logic [11:0] JOB_SHAPE = 12'h020;
  localparam logic [11:0] JOB_PROGRAM = 12'h024;
  localparam logic [11:0] JOB_TERMS = 12'h028;
  localparam logic [11:0] COSET_SHIFT = 12'h02C;
  localparam logic [11:0] BLOWUP_ROOT = 12'h030;
  localparam logic [11:0] ROWS_IN = 12'h034;
  localparam logic [11:0] QUOTIENTS_OUT = 12'h038;
  localparam logic [11:0] LOAD_LANES = 12'h040;
  localparam logic [11:0] LOAD_ADDR = 12'h044;
  localparam logic [11:0] LOAD_DATA = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h43514501;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] ERROR = 32'h04;
  localparam logic [31:0] BIST_BUSY = 32'h08;
  localparam logic [31:0] BIST_DONE = 32'h10;
  localparam logic [31:0] BIST_FAIL = 32'h20;

  localparam int LANES = 6;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXIL_RESET_CYCLES = 8;
  localparam int AXIL_TIMEOUT = 4000;

  // March C- makes ten accesses to every word of the 256-word stores. We assume that a store
  // takes one access a cycle, so no BIST can end sooner than this.
  localparam longint MARCH_CYCLES = 10 * 256;

  // Inputs change this long after the rising edge. Clock gates and muxes put the design's
  // flops a delta behind the port clocks, and a change at the edge itself would race them.
  localparam realtime DRIVE_SKEW = 0.1ns;

  // ports
  logic         core_clk;
  logic         axil_clk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         axil_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [4*LANES+3:0] scan_in;
  logic [4*LANES+3:0] scan_out;
  logic [255:0] trace_tdata;
  logic         trace_tvalid;
  logic         trace_tlast;
  logic         trace_tready;
  logic [127:0] quot_tdata;
  logic         quot_tvalid;
  logic         quot_tlast;
  logic         quot_tready;
  logic [11:0]  axil_awaddr;
  logic         axil_awvalid;
  logic         axil_awready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [1:0]   axil_bresp;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [11:0]  axil_araddr;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_rvalid;
  logic         axil_rready;
  logic         irq;

  cqe dut (.*);

  // clocks
  real     period_ns;
  longint  core_cycle;
  longint  axil_cycle;
  realtime axil_rise_time;

  initial begin
    int period_ps;
    int high_ps;
    core_clk = 0;
    axil_clk = 0;
    axil_rise_time = 0;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      if (!axil_clk)
        axil_rise_time = $realtime;
      core_clk = 1;
      axil_clk = !axil_clk;
      #(high_ps * 1ps);
      core_clk = 0;
    end
  end

  initial begin
    scan_clk = 0;
    #1.3ns;
    forever #2.5ns scan_clk = !scan_clk;
  end

  initial begin
    core_cycle = 0;
    axil_cycle = 0;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  // verdict
  int    failures;
  string test_name;
  bit    monitors_on;

  initial begin
    failures = 0;
    monitors_on = 0;
  end

  task automatic finish_bench();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  always @(posedge core_clk)
    if (failures >= 12) begin
      $display("stopping after %0d failures", failures);
      finish_bench();
    end

  // watchdog
  initial begin
    int limit_us;
    limit_us = 400;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: %0d us passed in test %s", limit_us, test_name));
    finish_bench();
  end

  //--------------------------------------------------------------------------
  // Port monitors

  // reset seen at the last edge, per clock
  logic core_reset_seen;
  logic axil_reset_seen;
  logic core_reset_seen_axil;
  bit   after_core_reset;
  bit   after_first_start;

  initial begin
    core_reset_seen = 1;
    axil_reset_seen = 1;
    core_reset_seen_axil = 1;
    after_core_reset = 1;
    after_first_start = 0;
  end

  // AXI4-Lite
  int   writes_open;
  int   addresses_open;
  int   data_open;
  int   reads_open;
  logic bvalid_held;
  logic [1:0] bresp_held;
  logic rvalid_held;
  logic [33:0] read_held;
  longint aw_handshake_cycle;
  longint w_handshake_cycle;
  longint ar_handshake_cycle;

  initial begin
    writes_open = 0;
    addresses_open = 0;
    data_open = 0;
    reads_open = 0;
    bvalid_held = 0;
    rvalid_held = 0;
    bresp_held = 0;
    read_held = 0;
  end

  always @(posedge axil_clk) begin
    bit aw_fire;
    bit w_fire;
    aw_fire = axil_awvalid && axil_awready;
    w_fire = axil_wvalid && axil_wready;
    if (monitors_on) begin
      // The readies may still be high at the first axil_clk edge after core_rst_n falls.
      if ((!axil_rst_n || core_reset_seen_axil) && (axil_awready || axil_wready || axil_arready))
        fail("an AXI4-Lite ready is high during reset");
      if (!axil_rst_n && axil_reset_seen && (axil_bvalid || axil_rvalid))
        fail("an AXI4-Lite response is valid during axil_rst_n");
      if (axil_rst_n) begin
        if (bvalid_held && (!axil_bvalid || axil_bresp != bresp_held))
          fail("bvalid or bresp changed before bready");
        if (rvalid_held && (!axil_rvalid || {axil_rresp, axil_rdata} != read_held))
          fail("rvalid, rdata or rresp changed before rready");
        if (axil_bvalid && writes_open == 0)
          fail("bvalid without an accepted write");
        if (axil_rvalid && reads_open == 0)
          fail("rvalid without an accepted read");
        if (addresses_open > data_open && axil_awready)
          fail("awready high while a write address waits for its data");
        if (data_open > addresses_open && axil_wready)
          fail("wready high while write data waits for its address");
      end
    end
    if (!axil_rst_n) begin
      writes_open = 0;
      addresses_open = 0;
      data_open = 0;
      reads_open = 0;
      bvalid_held = 0;
      rvalid_held = 0;
    end else begin
      if (aw_fire) begin
        addresses_open++;
        aw_handshake_cycle = core_cycle;
      end
      if (w_fire) begin
        data_open++;
        w_handshake_cycle = core_cycle;
      end
      while (addresses_open > 0 && data_open > 0) begin
        addresses_open--;
        data_open--;
        writes_open++;
      end
      if (axil_arvalid && axil_arready) begin
        reads_open++;
        ar_handshake_cycle = core_cycle;
      end
      if (axil_bvalid && axil_bready && writes_open > 0)
        writes_open--;
      if (axil_rvalid && axil_rready && reads_open > 0)
        reads_open--;
      bvalid_held = axil_bvalid && !axil_bready;
      bresp_held = axil_bresp;
      rvalid_held = axil_rvalid && !axil_rready;
      read_held = {axil_rresp, axil_rdata};
    end
    axil_reset_seen <= !axil_rst_n;
    core_reset_seen_axil <= !core_rst_n;
  end

  // AXI4-Lite outputs and irq move only at rising axil_clk edges
  always @(axil_awready, axil_wready, axil_arready, axil_bvalid, axil_bresp, axil_rvalid,
           axil_rdata, axil_rresp, irq)
    if (monitors_on && axil_rst_n && $realtime != axil_rise_time)
      fail($sformatf("AXI4-Lite outputs moved %0.3f ns after an axil_clk edge (%b%b%b %b %b %b)",
                     $realtime - axil_rise_time, axil_awready, axil_wready, axil_arready,
                     axil_bvalid, axil_rvalid, irq));

  //--------------------------------------------------------------------------
  // Trace source

  logic [255:0] source_data [$];
  bit           source_last [$];
  int           source_credit;
  int           source_gap_percent;
  bit           source_flush;
  longint       beats_accepted;

  initial begin
    trace_tdata = '0;
    trace_tvalid = 0;
    trace_tlast = 0;
    source_credit = 0;
    source_gap_percent = 0;
    source_flush = 0;
    beats_accepted = 0;
  end

  always @(posedge core_clk) begin
    bit fire;
    fire = trace_tvalid && trace_tready;
    if (monitors_on && !core_rst_n && trace_tready)
      fail("trace_tready high during core_rst_n");
    if (monitors_on && after_core_reset && !after_first_start && trace_tready)
      fail("trace_tready high before the first job after core reset");
    if (fire) begin
      if (source_credit <= 0)
        fail("trace beat accepted outside a job's beats");
      else
        source_credit--;
      if (source_data.size() > 0) begin
        void'(source_data.pop_front());
        void'(source_last.pop_front());
      end
      beats_accepted++;
    end
    if (source_flush) begin
      source_data.delete();
      source_last.delete();
      source_credit = 0;
      trace_tvalid <= #(DRIVE_SKEW) 0;
    end else if (trace_tvalid && !fire) begin
      trace_tvalid <= #(DRIVE_SKEW) 1;
    end else if (source_data.size() > 0 && $urandom_range(99) >= source_gap_percent) begin
      trace_tvalid <= #(DRIVE_SKEW) 1;
      trace_tdata <= #(DRIVE_SKEW) source_data[0];
      trace_tlast <= #(DRIVE_SKEW) source_last[0];
    end else begin
      trace_tvalid <= #(DRIVE_SKEW) 0;
      trace_tdata <= #(DRIVE_SKEW) {8{$urandom}};
      trace_tlast <= #(DRIVE_SKEW) $urandom_range(1);
    end
  end

  //--------------------------------------------------------------------------
  // Quotient sink and scoreboard

  typedef struct {
    logic [127:0] data;
    bit           last;
    bit           check;
    int           coset;
    int           row;
  } expected_t;

  expected_t expected [$];
  longint    quotient_cycle [$];
  logic [127:0] quotient_value [$];
  real       quotient_time [$];
  int        sink_gap_percent;
  bit        sink_stall;
  bit        sink_flush;
  logic      quot_stalled;
  logic [128:0] quot_held;
  int        quotient_mismatches;

  initial begin
    quot_tready = 0;
    sink_gap_percent = 0;
    sink_stall = 0;
    sink_flush = 0;
    quot_stalled = 0;
    quot_held = 0;
    quotient_mismatches = 0;
  end

  always @(posedge core_clk) begin
    if (monitors_on && !core_rst_n && quot_tvalid)
      fail("quot_tvalid high during core_rst_n");
    if (monitors_on && core_rst_n && !core_reset_seen && quot_tvalid && expected.size() == 0)
      fail("quot_tvalid high with no quotient due");
    if (core_rst_n && !core_reset_seen && quot_stalled && {quot_tlast, quot_tdata} != quot_held)
      fail("quot_tdata or quot_tlast changed before quot_tready");
    if (core_rst_n && !core_reset_seen && quot_stalled && !quot_tvalid)
      fail("quot_tvalid fell before quot_tready");
    if (quot_tvalid && quot_tready && core_rst_n) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected quotient %h", quot_tdata));
      end else begin
        expected_t item;
        item = expected.pop_front();
        if (item.check && quot_tdata !== item.data) begin
          quotient_mismatches++;
          if (quotient_mismatches <= 4)
            fail($sformatf("quotient of coset %0d row %0d: expected %h, seen %h",
                           item.coset, item.row, item.data, quot_tdata));
        end
        if (quot_tlast !== item.last)
          fail($sformatf("quot_tlast %0d on coset %0d row %0d, expected %0d",
                         quot_tlast, item.coset, item.row, item.last));
        quotient_cycle.push_back(core_cycle);
        quotient_time.push_back($realtime);
        quotient_value.push_back(quot_tdata);
      end
    end
    quot_stalled <= quot_tvalid && !quot_tready && core_rst_n;
    quot_held <= {quot_tlast, quot_tdata};
    core_reset_seen <= !core_rst_n;
    if (sink_flush)
      expected.delete();
    quot_tready <= #(DRIVE_SKEW) !sink_stall && ($urandom_range(99) >= sink_gap_percent);
  end

  //--------------------------------------------------------------------------
  // AXI4-Lite master

  initial begin
    axil_awaddr = 0;
    axil_awvalid = 0;
    axil_wdata = 0;
    axil_wstrb = 0;
    axil_wvalid = 0;
    axil_bready = 0;
    axil_araddr = 0;
    axil_arvalid = 0;
    axil_rready = 0;
  end

  task automatic send_address(logic [11:0] address, int delay);
    int count;
    repeat (delay) @(posedge axil_clk);
    #(DRIVE_SKEW);
    axil_awaddr = address;
    axil_awvalid = 1;
    count = 0;
    do begin
      @(posedge axil_clk);
      count++;
    end while (!axil_awready && count < AXIL_TIMEOUT);
    if (!axil_awready)
      fail($sformatf("write address %h never accepted", address));
    #(DRIVE_SKEW);
    axil_awvalid = 0;
    axil_awaddr = 12'($urandom);
  endtask

  task automatic send_data(logic [31:0] data, logic [3:0] strobe, int delay);
    int count;
    repeat (delay) @(posedge axil_clk);
    #(DRIVE_SKEW);
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_wvalid = 1;
    count = 0;
    do begin
      @(posedge axil_clk);
      count++;
    end while (!axil_wready && count < AXIL_TIMEOUT);
    if (!axil_wready)
      fail($sformatf("write data %h never accepted", data));
    #(DRIVE_SKEW);
    axil_wvalid = 0;
    axil_wdata = $urandom;
  endtask

  task automatic take_write_response(output logic [1:0] response, input int delay);
    int count;
    repeat (delay) @(posedge axil_clk);
    #(DRIVE_SKEW);
    axil_bready = 1;
    count = 0;
    do begin
      @(posedge axil_clk);
      count++;
    end while (!axil_bvalid && count < AXIL_TIMEOUT);
    if (!axil_bvalid)
      fail("write response never came");
    response = axil_bresp;
    #(DRIVE_SKEW);
    axil_bready = 0;
  endtask

  // One process serves each channel, so the handshake code stands once for every access.
  typedef struct {
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          address_delay;
    int          data_delay;
    int          response_delay;
    bit          no_response;
  } access_t;

  access_t    write_access;
  access_t    read_access;
  bit         write_pending;
  bit         read_pending;
  logic [1:0] write_response;
  logic [1:0] read_response;
  logic [31:0] read_data;

  initial begin
    write_pending = 0;
    forever begin
      wait (write_pending);
      fork
        send_address(write_access.address, write_access.address_delay);
        send_data(write_access.data, write_access.strobe, write_access.data_delay);
      join
      if (!write_access.no_response)
        take_write_response(write_response, write_access.response_delay);
      write_pending = 0;
    end
  end

  initial begin
    int count;
    read_pending = 0;
    forever begin
      wait (read_pending);
      #(DRIVE_SKEW);
      axil_araddr = read_access.address;
      axil_arvalid = 1;
      count = 0;
      do begin
        @(posedge axil_clk);
        count++;
      end while (!axil_arready && count < AXIL_TIMEOUT);
      if (!axil_arready)
        fail($sformatf("read address %h never accepted", read_access.address));
      #(DRIVE_SKEW);
      axil_arvalid = 0;
      axil_araddr = 12'($urandom);
      if (!read_access.no_response) begin
        repeat (read_access.response_delay) @(posedge axil_clk);
        #(DRIVE_SKEW);
        axil_rready = 1;
        count = 0;
        do begin
          @(posedge axil_clk);
          count++;
        end while (!axil_rvalid && count < AXIL_TIMEOUT);
        if (!axil_rvalid)
          fail($sformatf("read response for %h never came", read_access.address));
        read_data = axil_rdata;
        read_response = axil_rresp;
        #(DRIVE_SKEW);
        axil_rready = 0;
      end
      read_pending = 0;
    end
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response, input logic [3:0] strobe = 4'hF,
                            input int address_delay = 0, input int data_delay = 0,
                            input int response_delay = 0, input bit no_response = 0);
    write_access.address = address;
    write_access.data = data;
    write_access.strobe = strobe;
    write_access.address_delay = address_delay;
    write_access.data_delay = data_delay;
    write_access.response_delay = response_delay;
    write_access.no_response = no_response;
    write_pending = 1;
    wait (!write_pending);
    response = write_response;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data,
                           output logic [1:0] response, input int response_delay = 0,
                           input bit no_response = 0);
    read_access.address = address;
    read_access.response_delay = response_delay;
    read_access.no_response = no_response;
    read_pending = 1;
    wait (!read_pending);
    data = read_data;
    response = read_response;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== OKAY)
      fail($sformatf("write %h to %h answered %0d", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] value, logic [31:0] mask = '1,
                            string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h %s: expected %h under mask %h, seen %h", address, what,
                     value, mask, data));
  endtask

  task automatic axil_wait(int cycles);
    repeat (cycles) @(posedge axil_clk);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  task automatic flush_core_side();
    source_flush = 1;
    sink_flush = 1;
    @(posedge core_clk);
    #1ps;
    source_flush = 0;
    sink_flush = 0;
  endtask

  // Assert at a random point of the cycle, hold for the given number of rising edges.
  task automatic core_reset(int cycles = CORE_RESET_CYCLES, bit random_phase = 1);
    @(posedge core_clk);
    if (random_phase)
      #($urandom_range(int'(period_ns * 1000.0) - 2, 1) * 1ps);
    core_rst_n = 0;
    after_core_reset = 1;
    after_first_start = 0;
    source_flush = 1;
    sink_flush = 1;
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_SKEW);
    core_rst_n = 1;
    #1ps;
    source_flush = 0;
    sink_flush = 0;
  endtask

  task automatic axil_reset(int cycles = AXIL_RESET_CYCLES, bit random_phase = 1);
    @(posedge axil_clk);
    if (random_phase)
      #($urandom_range(int'(period_ns * 2000.0) - 2, 1) * 1ps);
    axil_rst_n = 0;
    repeat (cycles) @(posedge axil_clk);
    #(DRIVE_SKEW);
    axil_rst_n = 1;
  endtask

  // Both at the same time, each at its own minimum length, released in a chosen order.
  task automatic both_resets(int order);
    int core_cycles = CORE_RESET_CYCLES;
    int axil_cycles = AXIL_RESET_CYCLES;
    @(posedge axil_clk);
    #($urandom_range(int'(period_ns * 1000.0) - 2, 1) * 1ps);
    core_rst_n = 0;
    axil_rst_n = 0;
    after_core_reset = 1;
    after_first_start = 0;
    source_flush = 1;
    sink_flush = 1;
    if (order == 1)
      axil_cycles = CORE_RESET_CYCLES / 2 + 3;
    if (order == 2)
      axil_cycles = CORE_RESET_CYCLES / 2;
    fork
      begin
        repeat (core_cycles) @(posedge core_clk);
        #(DRIVE_SKEW);
        core_rst_n = 1;
      end
      begin
        repeat (axil_cycles) @(posedge axil_clk);
        #(DRIVE_SKEW);
        axil_rst_n = 1;
      end
    join
    #1ps;
    source_flush = 0;
    sink_flush = 0;
  endtask

  //--------------------------------------------------------------------------
  // Job model

  typedef struct {
    int              log_n;
    int              log_b;
    int              lanes;
    int              program_length;
    int              base_terms;
    int              ext_terms;
    longint unsigned shift;
    longint unsigned root;
    int              pattern;
    int unsigned     seed;
    int              expect_code;
    bit              check_values;
  } job_t;

  int lanes_present;
  int program_base_terms;
  int program_ext_terms;
  int previous_value_reads;

  // trace elements, Montgomery form
  function automatic logic [30:0] trace_value(job_t job, int coset, int row, int column);
    logic [63:0] x;
    if (job.pattern == 1)
      return 31'(P - 1);
    if (job.pattern == 2)
      return (column % 4 < 2) ? 31'(P - 1) : 31'(0);
    x = {32'(job.seed), 8'(coset), 24'(row)} ^ (64'(column) << 52);
    x = x * 64'h9E3779B97F4A7C15;
    x = x ^ (x >> 29);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 32);
    case (x[63:59])
      0: return 31'(P - 1);
      1: return 31'(0);
      2: return 31'(1);
      default: return 31'(x[62:0] % P);
    endcase
  endfunction

  function automatic longint unsigned random_element();
    return {$urandom, $urandom} % P;
  endfunction

  function automatic logic [127:0] random_ext();
    return ext_pack(random_element(), random_element(), random_element(), random_element());
  endfunction

  function automatic job_t default_job(int log_n, int log_b, int lanes);
    job_t job;
    job.log_n = log_n;
    job.log_b = log_b;
    job.lanes = lanes;
    job.program_length = job_model::program_length;
    job.base_terms = program_base_terms;
    job.ext_terms = program_ext_terms;
    job.root = job_model::root_of_unity(1 << log_b);
    job.pattern = 0;
    job.seed = $urandom;
    job.expect_code = 0;
    job.check_values = 1;
    do
      job.shift = random_element();
    while (!job_model::build_zinv(job.shift, job.root, log_n, log_b));
    return job;
  endfunction

  // Random program that writes every register before it reads it within a row.
  // Reads of a register whose new value has not landed yet are kept on purpose.
  typedef struct {
    int length;
    int base_terms;
    int ext_terms;
    bit interleave;
    bit noise;
    int clash_percent;
  } program_shape_t;

  program_shape_t program_shape;
  bit             program_pending;

  initial begin
    program_pending = 0;
    forever begin
      wait (program_pending);
      make_program_body(program_shape.length, program_shape.base_terms, program_shape.ext_terms,
                        program_shape.interleave, program_shape.noise, program_shape.clash_percent);
      program_pending = 0;
    end
  end

  task automatic make_program(int length, int base_terms, int ext_terms, bit interleave, bit noise,
                              int clash_percent = 0);
    program_shape.length = length;
    program_shape.base_terms = base_terms;
    program_shape.ext_terms = ext_terms;
    program_shape.interleave = interleave;
    program_shape.noise = noise;
    program_shape.clash_percent = clash_percent;
    program_pending = 1;
    wait (!program_pending);
  endtask

  task automatic make_program_body(int length, int base_terms, int ext_terms, bit interleave,
                                   bit noise, int clash_percent);
    int plan [$];
    int emit_kind [256];
    int landed [16];
    int landing_slot [16][$];
    int mac_destination [256];
    int needed;
    int left_base = base_terms;
    int left_ext = ext_terms;
    int slots;

    while (left_base + left_ext > 0) begin
      if (left_base > 0 && $urandom_range(left_base + left_ext - 1) < left_base) begin
        plan.push_back(1);
        left_base--;
      end else begin
        repeat (4) plan.push_back(2);
        left_ext--;
      end
    end

    // move some base terms back between the coefficients of an extension value
    if (interleave)
      for (int e = 1; e < plan.size(); e++)
        if (plan[e] == 1 && $urandom_range(2) == 0)
          for (int back = e; back > 0 && plan[back-1] == 2 && $urandom_range(3) != 0; back--) begin
            plan[back] = 2;
            plan[back-1] = 1;
          end

    if (length - 3 < plan.size())
      $fatal(1, "program of %0d words cannot hold %0d emissions", length, plan.size());
    for (int j = 0; j < 256; j++) begin
      emit_kind[j] = 0;
      mac_destination[j] = -1;
    end
    needed = plan.size();
    slots = length - 3;
    for (int j = 3; j < length; j++) begin
      if ($urandom_range(slots - 1) < needed) begin
        emit_kind[j] = plan[plan.size() - needed];
        needed--;
      end
      slots--;
    end

    for (int r = 0; r < 16; r++)
      landed[r] = 1 << 20;
    previous_value_reads = 0;
    job_model::program_length = length;
    program_base_terms = base_terms;
    program_ext_terms = ext_terms;

    for (int j = 0; j < length; j++) begin
      logic [31:0] word;
      int valid [$];
      bit do_load;
      bit do_mac;
      word = noise ? $urandom : 32'h0;

      // load
      do_load = (j == 0) || ($urandom_range(99) < 45);
      word[21] = do_load;
      if (do_load) begin
        int pair = $urandom_range(7);
        if (j >= 5 && mac_destination[j-5] >= 0 && $urandom_range(99) < clash_percent)
          pair = mac_destination[j-5] / 2;
        word[22] = $urandom_range(1);
        word[26:23] = 4'($urandom_range(15));
        word[29:27] = 3'(pair);
        if (j + 3 < length) begin
          for (int h = 0; h < 2; h++) begin
            if (landed[2*pair+h] > j + 3)
              landed[2*pair+h] = j + 3;
            landing_slot[2*pair+h].push_back(j + 3);
          end
        end
      end

      // multiply-add
      for (int r = 0; r < 16; r++)
        if (landed[r] <= j)
          valid.push_back(r);
      do_mac = valid.size() > 0 && (emit_kind[j] != 0 || $urandom_range(99) < 55);
      if (emit_kind[j] != 0 && !do_mac)
        $fatal(1, "no written register for the emission at word %0d", j);
      word[18] = do_mac;
      if (do_mac) begin
        int ra = valid[$urandom_range(valid.size() - 1)];
        int rb = valid[$urandom_range(valid.size() - 1)];
        int rc = valid[$urandom_range(valid.size() - 1)];
        int rd = ($urandom_range(3) == 0) ? ra : $urandom_range(15);
        bit b_const = $urandom_range(1);
        bit c_const = $urandom_range(1);
        if (b_const)
          rb = $urandom_range(15);
        if (c_const)
          rc = $urandom_range(15);
        word[3:0] = 4'(rd);
        word[7:4] = 4'(ra);
        word[11:8] = 4'(rb);
        word[15:12] = 4'(rc);
        word[16] = b_const;
        word[17] = c_const;
        for (int k = 0; k < landing_slot[ra].size(); k++)
          if (landing_slot[ra][k] > j)
            previous_value_reads++;
        mac_destination[j] = rd;
        if (j + 8 < length) begin
          if (landed[rd] > j + 8)
            landed[rd] = j + 8;
          landing_slot[rd].push_back(j + 8);
        end
        if (emit_kind[j] != 0)
          word[20:19] = 2'(emit_kind[j]);
        else
          word[20:19] = (noise && $urandom_range(4) == 0) ? 2'd3 : 2'd0;
      end else if (!noise) begin
        word[20:19] = 2'd0;
      end
      if (!noise)
        word[31:30] = 0;
      job_model::program_word[j] = word;
    end
  endtask

  task automatic random_constants();
    for (int i = 0; i < 16; i++)
      job_model::constant_value[i] = 31'(random_element());
  endtask

  task automatic random_challenges(int count);
    for (int i = 0; i < count; i++)
      job_model::alpha[i] = random_ext();
  endtask

  task automatic load_program(logic [31:0] lanes_mask = '1);
    reg_write(LOAD_LANES, lanes_mask);
    reg_write(LOAD_ADDR, 32'h000);
    for (int j = 0; j < job_model::program_length; j++)
      reg_write(LOAD_DATA, job_model::program_word[j]);
  endtask

  task automatic load_constants(logic [31:0] lanes_mask = '1);
    reg_write(LOAD_LANES, lanes_mask);
    reg_write(LOAD_ADDR, 32'h100);
    for (int i = 0; i < 16; i++)
      reg_write(LOAD_DATA, 32'(job_model::constant_value[i]));
  endtask

  task automatic load_challenges(int count, logic [31:0] lanes_mask = '1);
    reg_write(LOAD_LANES, lanes_mask);
    reg_write(LOAD_ADDR, 32'h400);
    for (int i = 0; i < count; i++)
      for (int c = 0; c < 4; c++)
        reg_write(LOAD_DATA, job_model::alpha[i][32*c +: 32]);
  endtask

  task automatic load_stores(int challenges);
    load_program();
    load_constants();
    load_challenges(challenges);
  endtask

  task automatic configure_job(job_t job);
    reg_write(JOB_SHAPE, 32'(job.log_n) | (32'(job.log_b) << 8) | (32'(job.lanes) << 16));
    reg_write(JOB_PROGRAM, 32'(job.program_length));
    reg_write(JOB_TERMS, 32'(job.base_terms) | (32'(job.ext_terms) << 16));
    reg_write(COSET_SHIFT, 32'(job.shift));
    reg_write(BLOWUP_ROOT, 32'(job.root));
  endtask

  function automatic int job_beats(job_t job);
    return 4 * (1 << job.log_b) * ((1 << job.log_n) + 1);
  endfunction

  function automatic logic [255:0] trace_beat(job_t job, int coset, int row, int beat);
    logic [255:0] data;
    for (int m = 0; m < 8; m++)
      data[32*m +: 32] = 32'(trace_value(job, coset, row, 8 * beat + m));
    return data;
  endfunction

  // Beats to the source and quotients to the scoreboard, in stream order.
  task automatic prepare_stream_body(job_t job);
    int n = 1 << job.log_n;
    int b = 1 << job.log_b;
    int saved_length = job_model::program_length;
    job_model::program_length = job.program_length;
    void'(job_model::build_zinv(job.shift, job.root, job.log_n, job.log_b));
    for (int k = 0; k < b; k++) begin
      for (int u = 0; u <= n; u++) begin
        int i = (u == n) ? 0 : stream_row(n, job.lanes, u);
        for (int beat = 0; beat < 4; beat++) begin
          source_data.push_back(trace_beat(job, k, i, beat));
          source_last.push_back(u == n && beat == 3);
        end
        if (u < n) begin
          logic [30:0] current [32];
          logic [30:0] successor [32];
          row_result_t result;
          expected_t item;
          for (int c = 0; c < 32; c++) begin
            current[c] = trace_value(job, k, i, c);
            successor[c] = trace_value(job, k, (i + 1) % n, c);
          end
          result = job_model::eval_row(current, successor);
          item.data = job_model::quotient(result.sum, k);
          item.last = (i == n - 1);
          item.coset = k;
          item.row = i;
          item.check = job.check_values && result.base_terms == job.base_terms &&
                       result.ext_terms == job.ext_terms && !result.ext_open;
          if (job.expect_code == 0 && (result.base_terms != job.base_terms ||
                                       result.ext_terms != job.ext_terms || result.ext_open))
            $fatal(1, "row %0d of coset %0d breaks the job's term counts", i, k);
          expected.push_back(item);
        end
      end
    end
    job_model::program_length = saved_length;
  endtask

  job_t prepare_job;
  bit   prepare_pending;

  initial begin
    prepare_pending = 0;
    forever begin
      wait (prepare_pending);
      prepare_stream_body(prepare_job);
      prepare_pending = 0;
    end
  end

  task automatic prepare_stream(job_t job);
    prepare_job = job;
    prepare_pending = 1;
    wait (!prepare_pending);
  endtask

  function automatic longint job_timeout(job_t job);
    int rows = (1 << job.log_b) * ((1 << job.log_n) + 1);
    int row_cost = job.program_length + 2 * job.base_terms + 5 * job.ext_terms + 24;
    return 20000 + longint'(rows) * row_cost * 2;
  endfunction

  task automatic wait_irq(longint core_cycles, string what);
    longint deadline = core_cycle + core_cycles;
    while (!irq && core_cycle < deadline)
      @(posedge axil_clk);
    if (!irq)
      fail($sformatf("no interrupt for %s within %0d cycles", what, core_cycles));
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, longint core_cycles,
                             string what, output logic [31:0] status);
    longint deadline = core_cycle + core_cycles;
    do begin
      reg_read(STATUS, status);
      if ((status & mask) != value)
        axil_wait(24);
    end while ((status & mask) != value && core_cycle < deadline);
    if ((status & mask) != value)
      fail($sformatf("status %h never reached %h under %h (%s)", status, value, mask, what));
  endtask

  task automatic start_job(job_t job);
    if (job.expect_code == 0 || job.expect_code >= 4)
      source_credit = source_credit + job_beats(job);
    after_first_start = 1;
    reg_write(CTRL, 32'h1);
  endtask

  task automatic check_end_of_job(job_t job);
    int n = 1 << job.log_n;
    int b = 1 << job.log_b;
    logic [31:0] code = 32'(job.expect_code) << 8;
    if (expected.size() != 0)
      fail($sformatf("job ended with %0d quotients not sent", expected.size()));
    if (source_data.size() != 0 || source_credit != 0)
      fail($sformatf("job ended with %0d beats not taken", source_data.size()));
    reg_expect(STATUS, DONE | (job.expect_code != 0 ? ERROR : 0) | code,
               BUSY | DONE | ERROR | 32'hF00, "at the end of the job");
    reg_expect(IRQ_STATUS, 32'h1 | (job.expect_code != 0 ? 32'h2 : 32'h0), 32'h3,
               "at the end of the job");
    reg_expect(ROWS_IN, 32'(b * (n + 1)), '1, "ROWS_IN");
    reg_expect(QUOTIENTS_OUT, 32'(b * n), '1, "QUOTIENTS_OUT");
  endtask

  // Configure, start, wait for DONE through the interrupt and check the ending.
  task automatic run_job(job_t job, bit configure = 1);
    logic [31:0] status;
    if (configure)
      configure_job(job);
    prepare_stream(job);
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    quotient_cycle.delete();
    quotient_time.delete();
    start_job(job);
    reg_read(STATUS, status);
    if (!status[0])
      fail($sformatf("BUSY not set after START (status %h)", status));
    wait_irq(job_timeout(job), "the end of the job");
    check_end_of_job(job);
    reg_write(IRQ_STATUS, 32'h7);
    axil_wait(2);
    if (irq)
      fail("irq still high after IRQ_STATUS was cleared");
    reg_expect(IRQ_STATUS, 32'h0, 32'h7, "after the clear");
  endtask

  // A job that must be refused: no beat is taken although one is offered.
  task automatic refused_job(job_t job, string what);
    logic [31:0] status;
    configure_job(job);
    reg_write(IRQ_ENABLE, 32'h2);
    reg_write(IRQ_STATUS, 32'h7);
    source_data.push_back({8{$urandom}});
    source_last.push_back(0);
    start_job(job);
    wait_irq(20000, what);
    wait_status(BUSY, 32'h0, 20000, what, status);
    if ((status & (DONE | ERROR | 32'hF00)) != (ERROR | (32'(job.expect_code) << 8)))
      fail($sformatf("%s: status %h, expected ERROR with code %0d", what, status, job.expect_code));
    reg_expect(IRQ_STATUS, 32'h2, 32'h7, what);
    if (source_data.size() != 1)
      fail($sformatf("%s: a refused job took a beat", what));
    flush_core_side();
    reg_write(IRQ_STATUS, 32'h7);
    axil_wait(2);
    if (irq)
      fail("irq still high after IRQ_STATUS was cleared");
  endtask

  // Steady-state throughput over whole rounds, skipping the first and last
  function automatic real lane_cycles_per_row(job_t job, int first, int last);
    return real'(quotient_cycle[last] - quotient_cycle[first]) * job.lanes / real'(last - first);
  endfunction

  task automatic report_window(job_t job, string name, int first, int last, bit figure_rate);
    real rate = lane_cycles_per_row(job, first, last);
    $display("FIGURE %s_start_ns %0.3f", name, quotient_time[first]);
    $display("FIGURE %s_end_ns %0.3f", name, quotient_time[last]);
    $display("%s: %0d quotients over %0d cycles with %0d lanes", name, last - first,
             quotient_cycle[last] - quotient_cycle[first], job.lanes);
    if (figure_rate)
      $display("FIGURE lane_cycles_per_row %0.3f", rate);
    else
      $display("FIGURE %s_lane_cycles_per_row %0.3f", name, rate);
    if (rate > 34.0)
      fail($sformatf("%s: %0.3f lane cycles per row, over 34.0", name, rate));
  endtask

  //--------------------------------------------------------------------------
  // Start of every run

  task automatic power_up();
    core_rst_n = 1;
    axil_rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    #0.2ns;
    core_rst_n = 0;
    axil_rst_n = 0;
    source_flush = 1;
    sink_flush = 1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(DRIVE_SKEW);
        core_rst_n = 1;
      end
      begin
        repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
        #(DRIVE_SKEW);
        axil_rst_n = 1;
      end
      begin
        repeat (2) @(posedge axil_clk);
        monitors_on = 1;
      end
    join
    #1ps;
    source_flush = 0;
    sink_flush = 0;
  endtask

  task automatic check_identity();
    logic [31:0] data;
    reg_expect(ID, ID_VALUE, '1, "ID");
    reg_read(CONFIG, data);
    lanes_present = int'(data[3:0]);
    if (data[31:4] != 0 || lanes_present != LANES)
      fail($sformatf("CONFIG reads %h, expected %0d lanes", data, LANES));
    reg_expect(STATUS, 32'h0, '1, "after reset");
    reg_expect(IRQ_STATUS, 32'h0, '1, "after reset");
    if (irq)
      fail("irq high after reset");
  endtask

  //--------------------------------------------------------------------------
  // Tests

  // workload, partial load and idle

  // Steady window: whole rounds of coset 0 after the first and before the last full round
  task automatic test_workload();
    job_t   job;
    int     words;
    int     round;
    longint start_cycle;
    words = 32;
    void'($value$plusargs("workload_words=%d", words));
    make_program(words, 16, 0, 0, 0, 10);
    if ($test$plusargs("show_program"))
      for (int j = 0; j < words; j++)
        $display("program word %0d: %h", j, job_model::program_word[j]);
    random_constants();
    random_challenges(16);
    load_stores(16);
    job = default_job(9, 0, lanes_present);
    start_cycle = core_cycle;
    run_job(job);
    round = 8 * job.lanes;
    report_window(job, "workload", round, round * (512 / round - 1), 1);
    $display("FIGURE cycles %0d", quotient_cycle[511] - start_cycle);
  endtask

  task automatic test_partial();
    job_t job;
    make_program(32, 16, 0, 0, 0, 10);
    random_constants();
    random_challenges(16);
    load_stores(16);
    job = default_job(7, 0, 2);
    run_job(job);
    report_window(job, "partial", 16, 112, 0);
  endtask

  task automatic test_idle();
    job_t job;
    make_program(24, 6, 1, 0, 0, 10);
    random_constants();
    random_challenges(7);
    load_stores(7);
    job = default_job(6, 0, lanes_present);
    run_job(job);

    // one beat offered through the window, which must wait
    source_data.push_back({8{$urandom}});
    source_last.push_back(1);
    core_wait(200);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    for (int i = 0; i < 2000; i++) begin
      @(posedge core_clk);
      if (irq)
        fail("irq high while idle");
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (source_data.size() != 1)
      fail("a trace beat was taken with no job");
    flush_core_side();
    reg_expect(STATUS, DONE, '1, "while idle");

    job = default_job(6, 1, lanes_present);
    run_job(job);
  endtask

  // blowup, lane counts and short rounds

  task automatic test_blowup();
    make_program(40, 5, 2, 1, 1, 20);
    random_constants();
    random_challenges(7);
    load_stores(7);
    run_job(default_job(6, 0, lanes_present));
    run_job(default_job(4, 2, 2));
    run_job(default_job(3, 4, 1));
    run_job(default_job(7, 2, lanes_present));
  endtask

  task automatic test_fewer_lanes();
    job_t job;
    int   round;
    make_program(32, 16, 0, 0, 0, 10);
    random_constants();
    random_challenges(16);
    load_stores(16);
    job = default_job(9, 0, lanes_present - 1);
    run_job(job);
    round = 8 * job.lanes;
    report_window(job, "fewer_lanes", round, round * (512 / round - 1), 0);
  endtask

  task automatic test_short_rounds();
    make_program(20, 3, 1, 1, 1, 20);
    random_constants();
    random_challenges(4);
    load_stores(4);
    run_job(default_job(5, 1, 1));
    run_job(default_job(6, 1, lanes_present));
    run_job(default_job(6, 0, lanes_present - 1));
    run_job(default_job(5, 1, 3));
    run_job(default_job(7, 0, 5));

    // last round of a coset full, after an earlier one
    run_job(default_job(6, 1, 4));
  endtask

  // challenge powers

  logic [31:0] staged [3];

  task automatic load_coefficient(int index, int coefficient, logic [31:0] value);
    reg_write(LOAD_ADDR, 32'h400 + 4 * index + coefficient);
    reg_write(LOAD_DATA, value);
    if (coefficient < 3)
      staged[coefficient] = value;
    else
      job_model::alpha[index] = {value, staged[2], staged[1], staged[0]};
  endtask

  task automatic test_challenges();
    job_t job;
    int   terms;

    make_program(120, 12, 10, 1, 1, 25);
    $display("program: %0d reads of a register before its new value lands", previous_value_reads);
    if (previous_value_reads == 0)
      fail("the program reads no register before a write lands");
    terms = 22;
    random_constants();
    random_challenges(terms);
    load_stores(terms);
    staged[0] = job_model::alpha[terms-1][31:0];
    staged[1] = job_model::alpha[terms-1][63:32];
    staged[2] = job_model::alpha[terms-1][95:64];
    job = default_job(6, 1, lanes_present);
    run_job(job);

    // a word written with coefficient 3 alone takes the staged ones
    load_coefficient(5, 0, 32'(random_element()));
    load_coefficient(9, 3, 32'(random_element()));
    load_coefficient(3, 1, 32'(random_element()));
    load_coefficient(3, 2, 32'(random_element()));
    load_coefficient(3, 1, 32'(random_element()));
    load_coefficient(3, 3, 32'(random_element()));
    run_job(default_job(6, 0, lanes_present));

    make_program(64, 9, 3, 1, 1, 40);
    random_constants();
    random_challenges(12);
    load_stores(12);
    run_job(default_job(5, 2, 4));
    run_cases();
  endtask

  // Cases written by the reference model, when the run names one
  logic [31:0]  case_job [5];
  logic [31:0]  case_words [256];
  logic [127:0] case_challenges [256];
  logic [255:0] case_beats [16384];
  logic [127:0] case_quotients [4096];

  task automatic run_cases();
    string list;
    string name;
    if (!$value$plusargs("cases=%s", list))
      return;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0)
          run_case(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
  endtask

  task automatic run_case(string name);
    string        folder;
    int           file;
    int           count;
    job_t         job;
    logic [31:0]  status;

    folder = {"tests/cases/", name, "/"};
    file = $fopen({folder, "job.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("case folder %s cannot be read", folder));
      return;
    end
    $fclose(file);
    $readmemh({folder, "job.hex"}, case_job);
    job.log_n = int'(case_job[0][4:0]);
    job.log_b = int'(case_job[0][10:8]);
    job.lanes = int'(case_job[0][19:16]);
    job.program_length = int'(case_job[1][8:0]);
    job.base_terms = int'(case_job[2][8:0]);
    job.ext_terms = int'(case_job[2][24:16]);
    job.shift = 64'(case_job[3]);
    job.root = 64'(case_job[4]);
    job.expect_code = 0;
    job.check_values = 1;
    $display("case %s: LOG_N %0d, LOG_B %0d, %0d lanes, %0d words, %0d and %0d terms", name,
             job.log_n, job.log_b, job.lanes, job.program_length, job.base_terms, job.ext_terms);

    for (int i = 0; i < 256; i++)
      case_words[i] = '1;
    $readmemh({folder, "program.hex"}, case_words);
    reg_write(LOAD_LANES, '1);
    reg_write(LOAD_ADDR, 32'h000);
    for (int j = 0; j < job.program_length; j++)
      reg_write(LOAD_DATA, case_words[j]);
    for (int i = 0; i < 16; i++)
      case_words[i] = '1;
    $readmemh({folder, "constants.hex"}, case_words);
    reg_write(LOAD_ADDR, 32'h100);
    for (int i = 0; i < 16; i++)
      reg_write(LOAD_DATA, case_words[i]);
    for (int i = 0; i < 256; i++)
      case_challenges[i] = '1;
    $readmemh({folder, "challenges.hex"}, case_challenges);
    reg_write(LOAD_ADDR, 32'h400);
    for (int i = 0; i < 256 && case_challenges[i][31] == 0; i++)
      for (int c = 0; c < 4; c++)
        reg_write(LOAD_DATA, case_challenges[i][32*c +: 32]);

    count = job_beats(job);
    if (count > 16384) begin
      fail($sformatf("case %s is larger than the bench takes", name));
      return;
    end
    for (int i = 0; i < count; i++)
      case_beats[i] = '1;
    $readmemh({folder, "rows.hex"}, case_beats);
    $readmemh({folder, "quotients.hex"}, case_quotients);
    for (int i = 0; i < count; i++) begin
      if (case_beats[i][31])
        fail($sformatf("case %s: rows.hex has fewer than %0d beats", name, count));
      source_data.push_back(case_beats[i]);
      source_last.push_back(i % (count >> job.log_b) == (count >> job.log_b) - 1);
    end
    for (int i = 0; i < (1 << job.log_b) << job.log_n; i++) begin
      expected_t item;
      int n = 1 << job.log_n;
      item.data = case_quotients[i];
      item.coset = i / n;
      item.row = stream_row(n, job.lanes, i % n);
      item.last = (item.row == n - 1);
      item.check = 1;
      expected.push_back(item);
    end
    configure_job(job);
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    start_job(job);
    reg_read(STATUS, status);
    if (!status[0])
      fail($sformatf("case %s: BUSY not set after START (status %h)", name, status));
    wait_irq(job_timeout(job), {"case ", name});
    check_end_of_job(job);
    flush_core_side();
    $display("case %s: %0d quotients checked", name, (1 << job.log_b) << job.log_n);
  endtask

  // BIST, and loads from idle

  task automatic check_bist_length(longint start_cycle, string what);
    if (core_cycle - start_cycle < MARCH_CYCLES)
      fail($sformatf("%s ended %0d core cycles after its write, sooner than a March C- can",
                     what, core_cycle - start_cycle));
  endtask

  task automatic run_bist(string what);
    logic [31:0] status;
    longint      start;
    reg_write(IRQ_ENABLE, 32'h4);
    reg_write(IRQ_STATUS, 32'h7);
    start = core_cycle;
    reg_write(CTRL, 32'h2);
    reg_read(STATUS, status);
    if ((status & (BUSY | BIST_BUSY | BIST_DONE | BIST_FAIL)) != BIST_BUSY)
      fail($sformatf("%s: status %h after the BIST write", what, status));
    wait_irq(400000, what);
    check_bist_length(start, what);
    reg_expect(STATUS, BIST_DONE, BUSY | BIST_BUSY | BIST_DONE | BIST_FAIL, what);
    reg_expect(BIST_RESULT, 32'h0, '1, what);
    reg_expect(IRQ_STATUS, 32'h4, 32'h7, what);
    reg_write(IRQ_STATUS, 32'h4);
    axil_wait(2);
    if (irq)
      fail("irq still high after BIST_DONE was cleared");
  endtask

  // STATUS read back to back across the end of BIST, from a later axil_clk cycle each time,
  // until the reads together have sampled every cycle in which the bits may change
  task automatic poll_bist_end();
    logic [31:0] status;
    longint      start;
    longint      offset;
    longint      previous;
    longint      first_read;
    longint      last_busy;
    longint      first_done;
    longint      window_first;
    longint      window_last;
    int          spacing;
    bit          sampled [longint];

    spacing = 0;
    window_first = -1;
    window_last = -1;
    for (int shift = 0; shift < 8 && (spacing == 0 || shift < spacing); shift++) begin
      reg_write(CTRL, 32'h2);
      start = aw_handshake_cycle > w_handshake_cycle ? aw_handshake_cycle : w_handshake_cycle;
      while (core_cycle < start + 2500 + 2 * shift)
        @(posedge axil_clk);
      previous = -1;
      first_read = -1;
      last_busy = -1;
      first_done = -1;
      do begin
        reg_read(STATUS, status);
        offset = (ar_handshake_cycle - start) / 2;
        sampled[offset] = 1;
        if (first_read < 0)
          first_read = offset;
        if (spacing == 0 && previous >= 0)
          spacing = int'(offset - previous);
        previous = offset;
        if ((status & (BIST_BUSY | BIST_DONE)) == 0 ||
            (status & (BIST_BUSY | BIST_DONE)) == (BIST_BUSY | BIST_DONE))
          fail($sformatf("STATUS %h read %0d axil cycles after the BIST write", status, offset));
        if (status & BIST_BUSY)
          last_busy = offset;
        if ((status & BIST_DONE) && first_done < 0)
          first_done = offset;
      end while (!(status & BIST_DONE) && core_cycle < start + 400000);
      if ((status & (BUSY | BIST_BUSY | BIST_DONE | BIST_FAIL)) != BIST_DONE)
        fail($sformatf("STATUS %h at the end of BIST", status));
      reg_expect(BIST_RESULT, 32'h0, '1, "after a polled BIST");
      $display("BIST polled every %0d axil cycles from %0d: BIST_BUSY to %0d, BIST_DONE from %0d",
               spacing, first_read, last_busy, first_done);
      if (last_busy < 0)
        fail("BIST_BUSY never read during the polled BIST");
      if (window_first < 0 || last_busy < window_first)
        window_first = last_busy;
      if (first_done > window_last)
        window_last = first_done;
    end
    for (longint cycle = window_first; cycle <= window_last; cycle++)
      if (!sampled.exists(cycle))
        fail($sformatf("polls left axil cycle %0d after the BIST write unread", cycle));
  endtask

  task automatic test_bist();
    job_t        job;
    logic [31:0] all_lanes = (32'h1 << lanes_present) - 1;
    logic [31:0] status;
    logic [31:0] address;
    longint      bist_start;

    make_program(28, 4, 2, 1, 1, 20);
    random_constants();
    random_challenges(6);
    core_wait(400);

    // lane selection: half the lanes at a time, then writes to no lane
    load_program(all_lanes & 32'h0F);
    load_program(all_lanes & ~32'h0F);
    load_constants(all_lanes & 32'h55);
    load_constants(all_lanes & ~32'h55);
    load_challenges(6, all_lanes);
    reg_write(LOAD_LANES, 32'h0);
    reg_write(LOAD_ADDR, 32'h000);
    for (int j = 0; j < 8; j++)
      reg_write(LOAD_DATA, $urandom);
    reg_write(LOAD_ADDR, 32'h400);
    for (int j = 0; j < 8; j++)
      reg_write(LOAD_DATA, $urandom);
    job = default_job(6, 1, lanes_present);
    run_job(job);

    // BIST from idle, with requests that it must ignore
    core_wait(400);
    reg_write(IRQ_ENABLE, 32'h4);
    reg_write(IRQ_STATUS, 32'h7);
    bist_start = core_cycle;
    reg_write(CTRL, 32'h2);
    reg_read(STATUS, status);
    if ((status & (BUSY | BIST_BUSY | BIST_DONE | BIST_FAIL)) != BIST_BUSY)
      fail($sformatf("status %h after the BIST write", status));
    reg_write(LOAD_ADDR, 32'h010);
    reg_write(LOAD_DATA, 32'h12345678);
    reg_write(LOAD_DATA, 32'h12345678);
    reg_expect(LOAD_ADDR, 32'h012, '1, "after LOAD_DATA during BIST");
    source_data.push_back({8{$urandom}});
    source_last.push_back(0);
    reg_write(CTRL, 32'h1);
    reg_expect(STATUS, BIST_BUSY | DONE, BUSY | BIST_BUSY | DONE, "after START during BIST");
    wait_irq(400000, "the BIST");
    check_bist_length(bist_start, "the BIST");
    reg_expect(STATUS, BIST_DONE, BUSY | BIST_BUSY | BIST_DONE | BIST_FAIL, "after the BIST");
    reg_expect(BIST_RESULT, 32'h0, '1, "after the BIST");
    reg_expect(IRQ_STATUS, 32'h4, 32'h7, "after the BIST");
    if (source_data.size() != 1)
      fail("a beat was taken after START during BIST");
    flush_core_side();
    reg_write(IRQ_STATUS, 32'h4);
    axil_wait(2);
    if (irq)
      fail("irq still high after BIST_DONE was cleared");

    // a second BIST clears the first one's result
    run_bist("the second BIST");

    // BIST_BUSY falls in the read where BIST_DONE sets
    poll_bist_end();

    // stores again, then a job
    core_wait(400);
    load_stores(6);
    run_job(default_job(6, 0, lanes_present));
  endtask

  // term limits and refusals

  // Every emitted value is a loaded trace element (a * 0 + c), so the trace pattern sets each term.
  task automatic make_copy_program(int base_terms, int ext_terms);
    int j = 0;
    job_model::program_word[0] = (32'd1 << 21) | (32'd0 << 23) | (32'd0 << 27);
    job_model::program_word[1] = (32'd1 << 21) | (32'd1 << 23) | (32'd1 << 27);
    job_model::program_word[2] = 32'h0;
    j = 3;
    for (int t = 0; t < base_terms + ext_terms; t++) begin
      bit extension = (t >= base_terms);
      for (int c = 0; c < (extension ? 4 : 1); c++) begin
        // rd r8, ra r0, b = k0 (zero), c = r(c), multiply-add, emit
        job_model::program_word[j] = 32'd8 | (32'd0 << 4) | (32'd0 << 8) | (32'(c) << 12) | (32'd1 << 16) |
                          (32'd1 << 18) | ((extension ? 32'd2 : 32'd1) << 19);
        j++;
      end
    end
    job_model::program_length = j;
    program_base_terms = base_terms;
    program_ext_terms = ext_terms;
  endtask

  task automatic test_limits();
    job_t job;
    job_t bad;
    longint unsigned minus_one = P - 1;

    // all coefficients at p - 1, at the limit of 24 extension and 6 base terms
    make_copy_program(6, 24);
    random_constants();
    job_model::constant_value[0] = 0;
    for (int t = 0; t < 30; t++)
      job_model::alpha[t] = ext_pack(minus_one, minus_one, minus_one, minus_one);
    load_stores(30);
    job = default_job(6, 0, lanes_present);
    job.pattern = 1;
    run_job(job);

    // (p - 1, p - 1, 0, 0) in both factors gives the negative inner Karatsuba term
    for (int t = 0; t < 30; t++)
      job_model::alpha[t] = ext_pack(minus_one, minus_one, 0, 0);
    load_challenges(30);
    job = default_job(6, 0, lanes_present);
    job.pattern = 2;
    run_job(job);

    // shape
    job = default_job(3, 0, 1);
    bad = job;
    bad.expect_code = 1;
    bad.log_n = 2;
    refused_job(bad, "LOG_N 2");
    bad.log_n = 21;
    refused_job(bad, "LOG_N 21");
    bad = job;
    bad.expect_code = 1;
    bad.log_b = 5;
    refused_job(bad, "LOG_B 5");
    bad.log_b = 0;
    bad.lanes = 0;
    refused_job(bad, "ACTIVE_LANES 0");
    bad.lanes = lanes_present + 1;
    refused_job(bad, "ACTIVE_LANES above LANES");
    bad.lanes = 1;
    bad.program_length = 0;
    refused_job(bad, "PROGRAM_LENGTH 0");
    bad.program_length = 257;
    refused_job(bad, "PROGRAM_LENGTH 257");

    // terms
    bad = job;
    bad.expect_code = 2;
    bad.base_terms = 7;
    bad.ext_terms = 24;
    refused_job(bad, "583 term units");
    bad.base_terms = 257;
    bad.ext_terms = 0;
    refused_job(bad, "257 terms");
    bad.base_terms = 250;
    bad.ext_terms = 7;
    refused_job(bad, "257 terms with extension terms");

    // zerofier: s = 1 gives Z(0) = 0, and s^8 = -1 with w^2 = -1 gives Z(2) = 0 alone
    bad = job;
    bad.expect_code = 3;
    bad.shift = 1;
    refused_job(bad, "zero zerofier on coset 0");
    bad.log_b = 2;
    bad.root = job_model::root_of_unity(4);
    bad.shift = job_model::root_of_unity(16);
    refused_job(bad, "zero zerofier on coset 2");

    // a job after the refusals still runs
    run_job(default_job(6, 0, lanes_present));

    // term counts that differ from JOB_TERMS: error 5, and the job runs to its end
    make_program(20, 2, 1, 0, 0, 0);
    random_challenges(3);
    load_program();
    load_challenges(3);
    job = default_job(4, 1, 2);
    job.expect_code = 5;
    job.base_terms = 3;
    run_job(job);
    for (int j = job_model::program_length - 1; j >= 0; j--)
      if (job_model::program_word[j][20:19] == 2 && job_model::program_word[j][18]) begin
        job_model::program_word[j][20:19] = 0;
        break;
      end
    load_program();
    job = default_job(4, 0, 3);
    job.expect_code = 5;
    run_job(job);
  endtask

  // back-pressure and framing

  // Every word but the last three loads a pair. From word 3 on every word emits a term from the
  // pair loaded three words before and, once there is one, the result of the word eight before.
  // An extension term followed by four base terms keeps the term queue full, so the evaluator
  // often stops for several cycles with a trace read and results in flight.
  task automatic make_held_program(int groups);
    int length = 3 + 8 * groups;
    for (int j = 0; j < length; j++) begin
      logic [31:0] word = 32'h0;
      if (j + 3 < length) begin
        word[21] = 1;
        word[22] = 1'($urandom_range(1));
        word[26:23] = 4'($urandom_range(15));
        word[29:27] = 3'(j % 6);
      end
      if (j >= 3) begin
        int pair = (j - 3) % 6;
        word[3:0] = 4'(12 + j % 4);
        word[7:4] = 4'(2 * pair);
        word[11:8] = 4'($urandom_range(15));
        word[15:12] = (j >= 11) ? 4'(12 + j % 4) : 4'(2 * pair + 1);
        word[16] = 1;
        word[18] = 1;
        word[20:19] = ((j - 3) % 8 < 4) ? 2'd2 : 2'd1;
      end
      job_model::program_word[j] = word;
    end
    job_model::program_length = length;
    program_base_terms = 4 * groups;
    program_ext_terms = groups;
  endtask

  task automatic test_backpressure();
    job_t        job;
    job_t        next;
    logic [31:0] status;
    int          beats;

    make_program(24, 4, 2, 1, 1, 20);
    random_constants();
    random_challenges(6);
    load_stores(6);

    source_gap_percent = 30;
    sink_gap_percent = 50;
    run_job(default_job(6, 1, lanes_present));
    source_gap_percent = 0;
    sink_gap_percent = 0;

    // quotients held back until everything upstream is full
    sink_stall = 1;
    fork
      run_job(default_job(7, 0, lanes_present));
      begin
        core_wait(3000);
        if (trace_tready)
          fail("trace_tready still high with the quotient output stalled");
        sink_stall = 0;
      end
    join

    // the next job's beats wait behind this one's until its START
    job = default_job(3, 0, 1);
    next = default_job(3, 1, 2);
    configure_job(job);
    prepare_stream(job);
    prepare_stream(next);
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    start_job(job);
    wait_irq(job_timeout(job), "the first of two queued jobs");
    core_wait(100);
    if (source_data.size() != job_beats(next))
      fail($sformatf("%0d beats of the next job were taken before its START",
                     job_beats(next) - source_data.size()));
    if (expected.size() != (2 << 3))
      fail("quotients missing at the end of the first job");
    reg_expect(STATUS, DONE, BUSY | DONE | ERROR, "after the first of two jobs");
    configure_job(next);
    reg_write(IRQ_STATUS, 32'h7);
    start_job(next);
    wait_irq(job_timeout(next), "the second of two queued jobs");
    check_end_of_job(next);

    // tlast missing on the last beat of coset 0
    job = default_job(4, 1, 2);
    job.expect_code = 4;
    configure_job(job);
    prepare_stream(job);
    beats = job_beats(job);
    source_last[beats / 2 - 1] = 0;
    run_framed(job);

    // tlast early on beat 1, and a term count error later in the job keeps code 4
    job = default_job(3, 1, 1);
    job.expect_code = 4;
    configure_job(job);
    prepare_stream(job);
    source_last[1] = 1;
    run_framed(job);

    job = default_job(3, 0, 1);
    job.expect_code = 4;
    job.base_terms = job.base_terms + 1;
    job.check_values = 0;
    configure_job(job);
    prepare_stream(job);
    source_last[2] = 1;
    run_framed(job);

    // term queue holding the evaluator with loads in flight
    make_held_program(6);
    random_constants();
    random_challenges(30);
    load_stores(30);
    run_job(default_job(6, 1, lanes_present));
  endtask

  task automatic run_framed(job_t job);
    logic [31:0] status;
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    start_job(job);
    wait_irq(job_timeout(job), "a job with a framing error");
    check_end_of_job(job);
    reg_write(IRQ_STATUS, 32'h7);
  endtask

  // resets

  task automatic wait_quotients(int count);
    longint deadline = core_cycle + 200000;
    while (quotient_cycle.size() < count && core_cycle < deadline)
      @(posedge core_clk);
    if (quotient_cycle.size() < count)
      fail($sformatf("only %0d of %0d quotients came", quotient_cycle.size(), count));
  endtask

  task automatic read_address_only(logic [11:0] address);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response, 0, 1);
  endtask

  task automatic write_request_only(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response, 4'hF, 0, 0, 0, 1);
  endtask

  longint reset_fall_cycle;
  longint reset_release_cycle;

  // Assert a given time after a clock edge some edges from now, for the minimum length.
  task automatic core_reset_after(int edges, realtime phase = DRIVE_SKEW);
    repeat (edges) @(posedge core_clk);
    #(phase);
    core_rst_n = 0;
    reset_fall_cycle = core_cycle;
    after_core_reset = 1;
    after_first_start = 0;
    source_flush = 1;
    sink_flush = 1;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(DRIVE_SKEW);
    core_rst_n = 1;
    reset_release_cycle = core_cycle;
    #1ps;
    source_flush = 0;
    sink_flush = 0;
  endtask

  task automatic axil_reset_after(int edges);
    repeat (edges) @(posedge core_clk);
    #(DRIVE_SKEW);
    axil_rst_n = 0;
    repeat (AXIL_RESET_CYCLES) @(posedge axil_clk);
    #(DRIVE_SKEW);
    axil_rst_n = 1;
  endtask

  task automatic check_release_access(longint release_cycle, longint handshake_cycle, string what);
    if (handshake_cycle - release_cycle > 12)
      fail($sformatf("%s: request taken %0d core cycles after the reset ended", what,
                     handshake_cycle - release_cycle));
  endtask

  task automatic check_fresh_registers(string what);
    reg_expect(IRQ_ENABLE, 32'h0, '1, what);
    reg_expect(JOB_SHAPE, 32'h0, '1, what);
    reg_expect(JOB_PROGRAM, 32'h0, '1, what);
    reg_expect(JOB_TERMS, 32'h0, '1, what);
    reg_expect(COSET_SHIFT, 32'h0, '1, what);
    reg_expect(BLOWUP_ROOT, 32'h0, '1, what);
    reg_expect(LOAD_LANES, 32'h0, '1, what);
    reg_expect(LOAD_ADDR, 32'h0, '1, what);
    if (irq)
      fail({"irq high ", what});
  endtask

  // ACROSS_RESET: address or data taken before the release, the other after it
  typedef enum {BEFORE_RESET, IN_RESET, AFTER_RESET, ACROSS_RESET} taken_t;

  function automatic taken_t taken_against_reset(longint handshake);
    if (handshake < reset_fall_cycle)
      return BEFORE_RESET;
    if (handshake < reset_release_cycle)
      return IN_RESET;
    return AFTER_RESET;
  endfunction

  function automatic taken_t write_against_reset(longint address_handshake,
                                                 longint data_handshake);
    taken_t address_taken = taken_against_reset(address_handshake);
    taken_t data_taken = taken_against_reset(data_handshake);
    if ((address_taken == AFTER_RESET) != (data_taken == AFTER_RESET))
      return ACROSS_RESET;
    return taken_against_reset(address_handshake > data_handshake ? address_handshake
                                                                  : data_handshake);
  endfunction

  function automatic string taken_text(taken_t taken, longint handshake);
    if (taken == IN_RESET)
      return "taken during the reset";
    if (taken == AFTER_RESET)
      return "taken after the reset";
    if (taken == ACROSS_RESET)
      return "address and data taken on both sides of the release";
    return $sformatf("taken %0d core cycles before the reset fell",
                     reset_fall_cycle - 1 - handshake);
  endfunction

  // Write presented at an axil_clk edge and the given delays, with core_rst_n falling after
  // fall_edges core_clk edges and a phase, all counted from that edge
  task automatic write_across_core_reset(input logic [11:0] address, input logic [31:0] data,
                                         input int address_delay, input int data_delay,
                                         input int fall_edges, input realtime phase,
                                         output taken_t taken, output string taken_at,
                                         input string what);
    logic [1:0] response;
    longint     handshake;
    @(posedge axil_clk);
    fork
      axil_write(address, data, response, 4'hF, address_delay, data_delay);
      core_reset_after(fall_edges, phase);
    join
    handshake = aw_handshake_cycle > w_handshake_cycle ? aw_handshake_cycle : w_handshake_cycle;
    taken = write_against_reset(aw_handshake_cycle, w_handshake_cycle);
    taken_at = taken_text(taken, handshake);
    if (response !== OKAY)
      fail($sformatf("%s, %s: answered %0d", what, taken_at, response));
  endtask

  // Write presented while an earlier write waits for its response, so that it stays on the pins
  // until the response is taken. The pins are driven here because the write process takes one
  // write at a time.
  task automatic held_write_across_core_reset(input logic [11:0] address,
                                              input logic [31:0] data, input int hold,
                                              input int fall_edges, input realtime phase,
                                              input bit with_reset,
                                              output longint edges_to_handshake,
                                              output taken_t taken, output string taken_at,
                                              input string what);
    logic [1:0] first_response;
    logic [1:0] response;
    longint     start;
    longint     edge_cycle;
    longint     handshake;
    @(posedge axil_clk);
    start = axil_cycle;
    fork
      begin
        #1ps;
        edge_cycle = core_cycle;
      end
      axil_write(IRQ_ENABLE, 32'h0, first_response, 4'hF, 0, 0, hold);
      begin
        bit address_taken = 0;
        bit data_taken = 0;
        wait (writes_open > 0);
        #(2 * DRIVE_SKEW);
        axil_awaddr = address;
        axil_awvalid = 1;
        axil_wdata = data;
        axil_wstrb = 4'hF;
        axil_wvalid = 1;
        while (!(address_taken && data_taken) && axil_cycle < start + AXIL_TIMEOUT) begin
          @(posedge axil_clk);
          if (axil_awvalid && axil_awready)
            address_taken = 1;
          if (axil_wvalid && axil_wready)
            data_taken = 1;
          #(DRIVE_SKEW);
          if (address_taken)
            axil_awvalid = 0;
          if (data_taken)
            axil_wvalid = 0;
        end
        if (!(address_taken && data_taken))
          fail($sformatf("%s: never taken", what));
        wait (!write_pending);
        axil_bready = 1;
        do
          @(posedge axil_clk);
        while (!axil_bvalid && axil_cycle < start + AXIL_TIMEOUT);
        response = axil_bresp;
        #(DRIVE_SKEW);
        axil_bready = 0;
      end
      if (with_reset)
        core_reset_after(fall_edges, phase);
    join
    handshake = aw_handshake_cycle > w_handshake_cycle ? aw_handshake_cycle : w_handshake_cycle;
    edges_to_handshake = handshake + 1 - edge_cycle;
    taken = write_against_reset(aw_handshake_cycle, w_handshake_cycle);
    taken_at = taken_text(taken, handshake);
    if (first_response !== OKAY || response !== OKAY)
      fail($sformatf("%s, %s: answered %0d and %0d", what, taken_at, first_response, response));
  endtask

  // START or BIST taken in each core cycle around a core reset
  task automatic cut_commands(job_t job);
    logic [31:0] status;
    logic [31:0] running;
    string       command_name [3] = '{"", "START", "BIST"};
    string       arrangement_name [4] = '{"address and data together", "the address first",
                                          "the data first", "both held behind a response"};
    taken_t      taken;
    string       taken_at;
    string       what;
    longint      held_edges;
    longint      edges;
    int          across [3] = '{0, 0, 0};
    bit          followed = 0;
    int          failures_before;

    // stores for the whole job that follows a dropped START
    load_stores(job.base_terms + job.ext_terms);
    configure_job(job);
    reg_write(IRQ_ENABLE, 32'h0);

    // edges from the start to the handshake of a held write, without a reset
    held_write_across_core_reset(CTRL, 32'h0, 3, 0, 0, 0, held_edges, taken, taken_at,
                                 "CTRL held behind a response");

    // The reset falls from a few cycles before the request is presented (or, when held, taken)
    // to seven cycles after it is taken.
    for (int command = 1; command <= 2; command++)
      for (int arrangement = 0; arrangement < 4; arrangement++)
        for (int fall = -3; fall <= 9; fall++)
          for (int half = 0; half < 2; half++) begin
            int      address_delay = (arrangement == 2) ? 4 : 2;
            int      data_delay = (arrangement == 1) ? 4 : 2;
            int      presented = 2 * ((address_delay > data_delay) ? address_delay : data_delay);
            realtime phase = half ? period_ns * 0.5 * 1ns : DRIVE_SKEW;
            string   counted_from = "it is presented";
            if (arrangement == 3)
              counted_from = "the edge it is taken at";
            what = $sformatf("%s with %s, core reset %0d cycles and %0.2f ns after %s",
                             command_name[command], arrangement_name[arrangement],
                             arrangement == 3 ? fall - 2 : fall, phase, counted_from);
            running = (command == 1) ? BUSY : BIST_BUSY;
            if (arrangement == 3)
              held_write_across_core_reset(CTRL, 32'(command), 3, int'(held_edges) + fall - 2,
                                           phase, 1, edges, taken, taken_at, what);
            else
              write_across_core_reset(CTRL, 32'(command), address_delay, data_delay,
                                      presented + fall, phase, taken, taken_at, what);
            if (taken == AFTER_RESET && command == 1)
              after_first_start = 1;
            core_wait(40);
            reg_read(STATUS, status);
            if (taken == ACROSS_RESET) begin
              across[command]++;
              if ((status & (BUSY | BIST_BUSY)) != 0)
                fail($sformatf("%s, %s: ran, status %h", what, taken_at, status));
              else if (command == 1 && !followed) begin
                // The first dropped START is followed by a whole job, so that a store word,
                // counter or toggle that it left behind shows in the quotients or the ending.
                $display("note: %s, %s: dropped, the next job is run to its end", what, taken_at);
                failures_before = failures;
                run_job(job, 0);
                if (failures > failures_before)
                  fail($sformatf("%s, %s: the job run next went wrong", what, taken_at));
                reg_write(IRQ_ENABLE, 32'h0);
                reg_read(STATUS, status);
                followed = 1;
              end else begin
                // the same command again must act
                if (command == 1)
                  after_first_start = 1;
                reg_write(CTRL, 32'(command));
                core_wait(40);
                reg_read(STATUS, status);
                if ((status & running) == 0)
                  fail($sformatf("%s, %s: the %s written next left status %h", what, taken_at,
                                 command_name[command], status));
              end
            end else if (taken == AFTER_RESET) begin
              if ((status & running) == 0)
                fail($sformatf("%s, %s: status %h", what, taken_at, status));
            end else begin
              if ((status & (BUSY | BIST_BUSY)) == 0) begin
                core_wait(200);
                reg_read(STATUS, status);
              end
              if ((status & (BUSY | BIST_BUSY)) != 0)
                fail($sformatf("%s, %s: status %h after the reset", what, taken_at, status));
            end
            if ((status & (BUSY | BIST_BUSY)) != 0) begin
              core_reset();
              axil_wait(8);
            end
          end
    $display("note: %0d START and %0d BIST writes taken on both sides of a release", across[1],
             across[2]);

    // A change of timing that splits no write would leave the rule untested.
    for (int command = 1; command <= 2; command++)
      if (across[command] == 0)
        fail($sformatf("bench: no %s in the sweep was taken on both sides of a release",
                       command_name[command]));
    if (across[1] > 0 && !followed)
      fail("no START taken on both sides of a release was dropped and followed by a whole job");
  endtask

  function automatic bit same_quotients(logic [127:0] first [$], logic [127:0] second [$]);
    if (first.size() != second.size())
      return 0;
    foreach (first[i])
      if (first[i] !== second[i])
        return 0;
    return 1;
  endfunction

  // Quotients of a job with k[index] set to a word, from the model alone
  task automatic model_quotients(input job_t job, input int index, input logic [30:0] value,
                                 output logic [127:0] quotients [$]);
    logic [30:0] saved = job_model::constant_value[index];
    job_model::constant_value[index] = value;
    prepare_stream(job);
    job_model::constant_value[index] = saved;
    quotients.delete();
    foreach (expected[i])
      quotients.push_back(expected[i].data);
    expected.delete();
    source_data.delete();
    source_last.delete();
  endtask

  // LOAD_DATA of one constant taken around a core reset in mid-BIST, where it must be ignored
  // or dropped. Every other word that the job reads is loaded again after the reset, so the
  // job shows whether that constant holds the word.
  task automatic cut_loads(job_t job);
    int           falls [] = '{-3, 0, 1, 2, 3, 4, 5, 6};
    logic [30:0]  word;
    logic [127:0] landed [$];
    logic [127:0] other [$];
    int           index;
    logic [31:0]  status;
    taken_t       taken;
    string        taken_at;
    string        what;
    bit           written;

    job.check_values = 0;
    word = 31'(random_element());
    index = -1;
    for (int i = 0; i < 16 && index < 0; i++) begin
      model_quotients(job, i, word, landed);
      model_quotients(job, i, 31'((longint'(word) + 1) % P), other);
      if (!same_quotients(landed, other))
        index = i;
    end
    if (index < 0) begin
      fail("bench: no constant changes the quotients of the job");
      return;
    end

    // a new word each time, since a word written once may stay in the store
    foreach (falls[f])
      for (int half = 0; half < 2; half++) begin
        int      fall = falls[f];
        realtime phase = half ? period_ns * 0.5 * 1ns : DRIVE_SKEW;
        word = 31'(random_element());
        model_quotients(job, index, word, landed);
        what = $sformatf("LOAD_DATA to k%0d in mid-BIST, core reset %0d cycles and %0.2f ns after %s",
                         index, fall, phase, "it is presented");
        reg_write(LOAD_LANES, '1);
        reg_write(LOAD_ADDR, 32'h100 + 32'(index));
        reg_write(CTRL, 32'h2);
        core_wait(300);
        write_across_core_reset(LOAD_DATA, 32'(word), 2, 2, 4 + fall, phase, taken, taken_at,
                                what);
        reg_expect(LOAD_ADDR, 32'h101 + 32'(index), '1, what);

        load_program();
        reg_write(LOAD_ADDR, 32'h100);
        for (int i = 0; i < 16; i++)
          if (i == index)
            reg_write(LOAD_ADDR, 32'h101 + 32'(i));
          else
            reg_write(LOAD_DATA, 32'(job_model::constant_value[i]));
        load_challenges(job.base_terms + job.ext_terms);
        configure_job(job);
        prepare_stream(job);
        quotient_value.delete();
        start_job(job);
        wait_status(BUSY, 32'h0, job_timeout(job), what, status);
        if (expected.size() != 0)
          fail($sformatf("%s: %0d quotients missing", what, expected.size()));
        written = same_quotients(quotient_value, landed);
        if (taken == AFTER_RESET && !written)
          fail($sformatf("%s, %s: k%0d not written", what, taken_at, index));
        if (taken != AFTER_RESET && written)
          fail($sformatf("%s, %s: k%0d written after the reset", what, taken_at, index));
        flush_core_side();
      end
  endtask

  // core_rst_n falling inside an axil_clk cycle while a read and a write are presented
  task automatic reset_inside_axil_cycle();
    realtime     phases [3] = '{period_ns * 0.5 * 1ns, period_ns * 1ns + DRIVE_SKEW,
                                period_ns * 1.5 * 1ns};
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    string       what;
    foreach (phases[i]) begin
      what = $sformatf("core reset %0.2f ns into an axil_clk cycle", phases[i]);
      reg_write(IRQ_ENABLE, 32'h0);
      axil_wait(2);
      @(posedge axil_clk);
      fork
        axil_write(IRQ_ENABLE, 32'h5, write_response);
        axil_read(ID, data, read_response);
        begin
          #(phases[i] - 1ps);
          if (!(axil_awvalid && axil_wvalid && axil_arvalid && axil_awready && axil_wready &&
                axil_arready))
            fail($sformatf("bench: %s, requests or readies low before the fall", what));
          #1ps;
          core_reset_after(0, 0);
        end
      join
      if (taken_against_reset(aw_handshake_cycle) != IN_RESET ||
          taken_against_reset(w_handshake_cycle) != IN_RESET ||
          taken_against_reset(ar_handshake_cycle) != IN_RESET)
        fail($sformatf("%s: address %s, data %s, read %s, not at the first edge after the fall",
                       what, taken_text(taken_against_reset(aw_handshake_cycle),
                                        aw_handshake_cycle),
                       taken_text(taken_against_reset(w_handshake_cycle), w_handshake_cycle),
                       taken_text(taken_against_reset(ar_handshake_cycle), ar_handshake_cycle)));
      if (write_response !== OKAY || read_response !== OKAY || data !== ID_VALUE)
        fail($sformatf("%s: write answered %0d, read answered %0d with %h", what, write_response,
                       read_response, data));
      reg_expect(IRQ_ENABLE, 32'h5, '1, what);
    end
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_resets();
    job_t        job;
    job_t        short_job;
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    longint      release_cycle;
    longint      start_cycle;
    longint      assert_cycle;
    longint      end_offset;

    make_program(16, 2, 1, 0, 0, 10);
    random_constants();
    random_challenges(3);
    load_stores(3);

    // core reset alone in mid-job, with a write accepted before it and a read held during it
    job = default_job(6, 1, lanes_present);
    configure_job(job);
    reg_write(IRQ_ENABLE, 32'h5);
    reg_write(LOAD_LANES, 32'h3C);
    prepare_stream(job);
    start_job(job);

    // 39 quotients out leaves the gather order at lane 3 with its stage empty
    wait_quotients(39);
    fork
      begin
        axil_write(IRQ_ENABLE, 32'h3, response, 4'hF, 0, 0, 40);
        if (response !== OKAY)
          fail("a write accepted before core reset was not completed");
      end
      begin
        wait (writes_open > 0);
        core_reset();
      end
      begin
        axil_wait(12);
        if (core_rst_n)
          fail("bench: core reset not active when the held read was presented");
        reg_read(STATUS, status);
        if ((status & (BUSY | DONE | BIST_BUSY | BIST_DONE)) != 0)
          fail($sformatf("status %h after core reset in mid-job", status));
      end
    join
    reg_expect(IRQ_ENABLE, 32'h3, '1, "after core reset");
    reg_expect(LOAD_LANES, 32'h3C, '1, "after core reset");
    reg_expect(JOB_SHAPE, 32'(job.log_n) | (32'(job.log_b) << 8) | (32'(job.lanes) << 16), '1,
               "after core reset");
    reg_expect(COSET_SHIFT, 32'(job.shift), '1, "after core reset");
    reg_expect(ROWS_IN, 32'h0, '1, "after core reset");
    reg_expect(QUOTIENTS_OUT, 32'h0, '1, "after core reset");
    reg_expect(IRQ_STATUS, 32'h0, 32'h7, "after core reset");
    core_wait(100);

    // an access in the first cycle after core reset ends, then the stores again
    core_reset();
    release_cycle = core_cycle;
    reg_write(LOAD_LANES, '1);
    check_release_access(release_cycle, aw_handshake_cycle, "after core reset");
    load_stores(3);
    run_job(default_job(5, 1, 2));

    // axil reset alone in mid-job: responses owed are dropped and the job runs on
    job = default_job(6, 1, lanes_present);
    configure_job(job);
    reg_write(LOAD_LANES, 32'h0F);
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    prepare_stream(job);
    start_job(job);
    wait_quotients(40);
    fork
      read_address_only(ID);
      write_request_only(JOB_TERMS, 32'h5);
    join
    fork
      axil_reset();
      begin
        axil_wait(4);
        reg_read(IRQ_ENABLE, data);
        if (data != 0)
          fail($sformatf("read held across axil reset returned %h", data));
      end
    join
    reg_read(STATUS, status);
    if (expected.size() > 0 && !status[0])
      fail($sformatf("status %h in mid-job after axil reset", status));
    check_fresh_registers("after axil reset");
    wait_status(BUSY, 32'h0, job_timeout(job), "job across axil reset", status);
    if ((status & (DONE | ERROR)) != DONE)
      fail($sformatf("status %h at the end of a job across axil reset", status));
    if (expected.size() != 0)
      fail("quotients missing after axil reset");
    reg_expect(IRQ_STATUS, 32'h1, 32'h7, "DONE after axil reset");
    if (irq)
      fail("irq high with IRQ_ENABLE reset");

    // an access in the first cycle after axil reset ends
    axil_reset();
    release_cycle = core_cycle;
    reg_write(IRQ_ENABLE, 32'h5);
    check_release_access(release_cycle, aw_handshake_cycle, "after axil reset");
    reg_expect(IRQ_ENABLE, 32'h5, '1, "written at the end of axil reset");

    // both together from traffic, in three release orders
    for (int order = 0; order < 3; order++) begin
      load_stores(3);
      job = default_job(5, 1, 4);
      configure_job(job);
      source_gap_percent = 20;
      sink_gap_percent = 20;
      if (order == 1) begin
        reg_write(CTRL, 32'h2);
      end else begin
        prepare_stream(job);
        start_job(job);
      end
      core_wait($urandom_range(600, 60));
      read_address_only(STATUS);
      both_resets(order);
      source_gap_percent = 0;
      sink_gap_percent = 0;
      reg_expect(STATUS, 32'h0, '1, "after both resets");
      reg_expect(IRQ_STATUS, 32'h0, '1, "after both resets");
      reg_expect(ROWS_IN, 32'h0, '1, "after both resets");
      reg_expect(QUOTIENTS_OUT, 32'h0, '1, "after both resets");
      check_fresh_registers("after both resets");
    end
    load_stores(3);
    run_job(default_job(5, 1, lanes_present));

    // core reset in mid-BIST ends it without BIST_DONE, axil reset lets it finish
    reg_write(IRQ_STATUS, 32'h7);
    reg_write(CTRL, 32'h2);
    core_wait(300);
    core_reset();
    reg_expect(STATUS, 32'h0, BUSY | BIST_BUSY | BIST_DONE, "after core reset in mid-BIST");
    reg_expect(IRQ_STATUS, 32'h0, 32'h4, "after core reset in mid-BIST");
    reg_write(CTRL, 32'h2);
    core_wait(300);
    axil_reset();
    wait_status(BIST_BUSY | BIST_DONE, BIST_DONE, 400000, "BIST across axil reset", status);
    if (status & BIST_FAIL)
      fail("BIST_FAIL after a BIST across axil reset");
    reg_expect(BIST_RESULT, 32'h0, '1, "after a BIST across axil reset");
    reg_expect(IRQ_STATUS, 32'h4, 32'h7, "after a BIST across axil reset");

    // core reset in each cycle of a LOAD_DATA transfer: the write completes
    for (int offset = 0; offset < 8; offset++) begin
      reg_write(LOAD_LANES, '1);
      reg_write(LOAD_ADDR, 32'h105);
      fork
        begin
          axil_write(LOAD_DATA, $urandom, response, 4'hF, 0, 0, 24);
          if (response !== OKAY)
            fail($sformatf("LOAD_DATA cut by core reset at %0d answered %0d", offset, response));
        end
        begin
          wait (writes_open > 0);
          core_reset_after(offset);
        end
      join
      reg_expect(LOAD_ADDR, 32'h106, '1, $sformatf("LOAD_DATA cut by core reset at %0d", offset));
    end

    // START, BIST and LOAD_DATA taken around a core reset
    short_job = default_job(3, 0, 1);
    reset_inside_axil_cycle();
    cut_commands(short_job);
    cut_loads(short_job);

    // axil reset in each cycle of a START transfer: the job runs whole or not at all
    load_stores(3);
    for (int offset = 0; offset < 8; offset++) begin
      configure_job(short_job);
      prepare_stream(short_job);
      source_credit = source_credit + job_beats(short_job);
      after_first_start = 1;
      fork
        write_request_only(CTRL, 32'h1);
        begin
          wait (writes_open > 0);
          axil_reset_after(offset);
        end
      join
      reg_read(STATUS, status);
      if (status[0]) begin
        wait_status(BUSY, 32'h0, job_timeout(short_job), "START cut by axil reset", status);
        if (!status[1] || expected.size() != 0)
          fail($sformatf("job from a START cut by axil reset at %0d: status %h", offset, status));
      end else begin
        if (status[2] && status[11:8] != 1)
          fail($sformatf("START cut by axil reset at %0d: status %h", offset, status));
        if (expected.size() != 8)
          fail("quotients sent with no job");
        flush_core_side();
      end
    end

    // axil reset and core reset around the end of a job
    configure_job(short_job);
    prepare_stream(short_job);
    start_job(short_job);
    start_cycle = core_cycle;
    wait_status(BUSY, 32'h0, job_timeout(short_job), "reference job", status);
    end_offset = quotient_cycle[$] - start_cycle;
    for (int offset = -3; offset <= 3; offset++) begin
      configure_job(short_job);
      prepare_stream(short_job);
      quotient_cycle.delete();
      quotient_time.delete();
      start_job(short_job);
      start_cycle = core_cycle;
      while (core_cycle < start_cycle + end_offset + offset)
        @(posedge core_clk);
      assert_cycle = core_cycle;
      axil_reset_after(0);
      wait_status(BUSY, 32'h0, job_timeout(short_job), "job end across axil reset", status);
      if (expected.size() != 0)
        fail("quotients missing at a job end across axil reset");
      if (quotient_cycle[$] >= assert_cycle) begin
        if (!status[1])
          fail($sformatf("DONE lost to axil reset %0d cycles before the last quotient (status %h)",
                         quotient_cycle[$] - assert_cycle, status));
        reg_expect(IRQ_STATUS, 32'h1, 32'h1, "job end across axil reset");
      end
    end
    for (int offset = -3; offset <= 3; offset++) begin
      load_stores(3);
      configure_job(short_job);
      prepare_stream(short_job);
      quotient_cycle.delete();
      quotient_time.delete();
      reg_write(IRQ_STATUS, 32'h7);
      start_job(short_job);
      start_cycle = core_cycle;
      while (core_cycle < start_cycle + end_offset + offset)
        @(posedge core_clk);
      assert_cycle = core_cycle;
      core_reset_after(0);
      reg_read(STATUS, status);
      if (quotient_cycle.size() < 8 && (status & (BUSY | DONE)) != 0)
        fail($sformatf("status %h after core reset before the last quotient", status));
      if (quotient_cycle.size() < 8)
        reg_expect(IRQ_STATUS, 32'h0, 32'h1, "core reset before the last quotient");
    end
    load_stores(3);
    run_job(default_job(4, 1, lanes_present));
  endtask

  // register behaviour and requests that meet

  task automatic race_read_write(logic [11:0] address, logic [31:0] first, logic [31:0] second,
                                 logic [31:0] mask);
    logic [31:0] seen;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          met = 0;
    reg_write(address, first);
    for (int attempt = 0; attempt < 3 && !met; attempt++) begin
      fork
        axil_write(address, second, write_response);
        begin
          repeat (attempt) @(posedge axil_clk);
          axil_read(address, seen, read_response);
        end
      join
      if (ar_handshake_cycle == (aw_handshake_cycle > w_handshake_cycle ? aw_handshake_cycle
                                                                         : w_handshake_cycle)) begin
        met = 1;
        if ((seen & mask) != (first & mask))
          fail($sformatf("read meeting a write of %h: expected the old %h, seen %h", address,
                         first & mask, seen));
      end
      reg_expect(address, second & mask, '1, "after a read and write met");
      reg_write(address, first);
    end
    if (!met)
      $display("note: read and write of %h were not taken in one cycle", address);
  endtask

  bit irq_seen;

  initial
    irq_seen = 0;

  always @(posedge axil_clk)
    if (irq)
      irq_seen = 1;

  task automatic test_races();
    job_t        job;
    job_t        other;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] rows_before;
    logic [1:0]  response;
    logic [11:0] holes [8] = '{12'h01C, 12'h03C, 12'h04C, 12'h050, 12'h100, 12'h400, 12'hFFC, 12'h00A};
    logic [11:0] rw_address [8] = '{IRQ_ENABLE, JOB_SHAPE, JOB_PROGRAM, JOB_TERMS, COSET_SHIFT,
                                    BLOWUP_ROOT, LOAD_LANES, LOAD_ADDR};
    logic [31:0] rw_mask [8];
    longint      start_axil;
    longint      rise;
    int          kept;
    int          cleared;

    // register map
    rw_mask = '{32'h7, 32'h000F071F, 32'h1FF, 32'h01FF01FF, 32'h7FFFFFFF, 32'h7FFFFFFF,
                (32'h1 << lanes_present) - 1, 32'hFFF};
    for (int i = 0; i < 8; i++) begin
      reg_write(rw_address[i], '1);
      reg_expect(rw_address[i], rw_mask[i], '1, "written with ones");
      reg_write(rw_address[i], 32'h0);
      reg_expect(rw_address[i], 32'h0, '1, "written with zeros");
    end
    axil_write(ID, 32'h0, response);
    reg_expect(ID, ID_VALUE, '1, "after a write");
    axil_write(STATUS, '1, response);
    axil_write(CONFIG, '1, response);
    reg_expect(STATUS, 32'h0, '1, "after a write");
    reg_write(IRQ_STATUS, 32'h0);
    reg_write(JOB_SHAPE, 32'h00030203);
    for (int s = 0; s < 15; s += 3) begin
      axil_write(JOB_SHAPE, '1, response, 4'(s));
      if (response !== SLVERR)
        fail($sformatf("write with strobe %b answered %0d", 4'(s), response));
    end
    axil_write(12'h021, '1, response);
    if (response !== SLVERR)
      fail($sformatf("unaligned write answered %0d", response));
    reg_expect(JOB_SHAPE, 32'h00030203, '1, "after refused writes");
    foreach (holes[i]) begin
      axil_write(holes[i], '1, response);
      if (response !== SLVERR)
        fail($sformatf("write to %h answered %0d", holes[i], response));
      axil_read(holes[i], data, response);
      if (response !== SLVERR || data !== 0)
        fail($sformatf("read of %h answered %0d with %h", holes[i], response, data));
    end

    // address and data apart, in both orders
    axil_write(COSET_SHIFT, 32'h1234567, response, 4'hF, 0, 3);
    axil_write(BLOWUP_ROOT, 32'h7654321, response, 4'hF, 3, 0);
    reg_expect(COSET_SHIFT, 32'h1234567, '1, "data after address");
    reg_expect(BLOWUP_ROOT, 32'h7654321, '1, "address after data");

    // a read and a write of one register in one cycle
    race_read_write(IRQ_ENABLE, 32'h2, 32'h5, 32'h7);
    race_read_write(JOB_SHAPE, 32'h00010003, 32'h00020104, 32'h000F071F);
    race_read_write(COSET_SHIFT, 32'h11111111, 32'h22222222, 32'h7FFFFFFF);

    // START, BIST and LOAD_DATA while a job runs are ignored
    make_program(24, 4, 1, 1, 1, 20);
    random_constants();
    random_challenges(5);
    load_stores(5);
    job = default_job(6, 0, 2);
    other = default_job(4, 1, lanes_present);
    configure_job(job);
    prepare_stream(job);
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    start_job(job);
    wait_quotients(10);
    configure_job(other);
    reg_read(ROWS_IN, rows_before);
    reg_write(CTRL, 32'h1);
    reg_write(CTRL, 32'h2);
    reg_write(CTRL, 32'h3);
    reg_write(LOAD_LANES, '1);
    reg_write(LOAD_ADDR, 32'h000);
    for (int j = 0; j < 3; j++)
      reg_write(LOAD_DATA, $urandom);
    reg_write(LOAD_ADDR, 32'h400);
    for (int j = 0; j < 4; j++)
      reg_write(LOAD_DATA, 32'(random_element()));
    reg_expect(LOAD_ADDR, 32'h404, '1, "after LOAD_DATA in mid-job");
    reg_expect(STATUS, BUSY, BUSY | DONE | BIST_BUSY | BIST_DONE, "after requests in mid-job");
    reg_read(ROWS_IN, data);
    if (data < rows_before)
      fail($sformatf("ROWS_IN went from %0d to %0d after START in mid-job", rows_before, data));
    wait_irq(job_timeout(job), "the job");
    check_end_of_job(job);

    // the stores were left as they were
    run_job(job);

    // START and BIST together start the job
    prepare_stream(job);
    reg_write(IRQ_STATUS, 32'h7);
    source_credit = source_credit + job_beats(job);
    after_first_start = 1;
    reg_write(CTRL, 32'h3);
    reg_expect(STATUS, BUSY, BUSY | BIST_BUSY | BIST_DONE, "after START and BIST together");
    wait_irq(job_timeout(job), "the job");
    check_end_of_job(job);
    reg_expect(STATUS, 32'h0, BIST_BUSY | BIST_DONE, "after START and BIST together");

    // a read and a clear of IRQ_STATUS in one cycle return the bit still set
    begin
      logic [1:0] read_response;
      fork
        axil_write(IRQ_STATUS, 32'h1, response);
        axil_read(IRQ_STATUS, data, read_response);
      join
      if (ar_handshake_cycle == aw_handshake_cycle && ar_handshake_cycle == w_handshake_cycle &&
          !data[0])
        fail("a read meeting the clear of IRQ_STATUS.DONE returned it clear");
      reg_expect(IRQ_STATUS, 32'h0, 32'h1, "after the clear");
    end

    // a set and a clear of IRQ_STATUS.DONE in one cycle: the bit stays set
    job = default_job(3, 0, 1);
    configure_job(job);
    prepare_stream(job);
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h7);
    start_job(job);
    start_axil = axil_cycle;
    wait_irq(job_timeout(job), "the reference job");
    rise = axil_cycle - start_axil;
    check_end_of_job(job);
    kept = 0;
    cleared = 0;
    for (longint offset = rise - 10; offset <= rise + 2; offset++) begin
      prepare_stream(job);
      reg_write(IRQ_STATUS, 32'h7);
      start_job(job);
      start_axil = axil_cycle;
      irq_seen = 0;
      while (axil_cycle < start_axil + offset)
        @(posedge axil_clk);
      reg_write(IRQ_STATUS, 32'h1);
      wait_status(BUSY, 32'h0, job_timeout(job), "a job under IRQ_STATUS clears", status);
      axil_wait(4);
      reg_read(IRQ_STATUS, data);
      if (data[0])
        kept++;
      else
        cleared++;
      if (!data[0] && !irq_seen)
        fail($sformatf("DONE set lost to a clear %0d cycles after START", offset));
    end
    if (kept == 0 || cleared == 0)
      fail($sformatf("clears never met the DONE set (%0d kept, %0d cleared)", kept, cleared));
  endtask

  initial begin
    int unsigned seed;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up();
    check_identity();
    case (test_name)
      "workload": test_workload();
      "partial": test_partial();
      "idle": test_idle();
      "blowup": test_blowup();
      "fewer_lanes": test_fewer_lanes();
      "short": test_short_rounds();
      "challenges": test_challenges();
      "cases": run_cases();
      "bist": test_bist();
      "limits": test_limits();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "races": test_races();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    axil_wait(8);
    finish_bench();
  end

endmodule
