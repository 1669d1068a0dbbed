// AXI4-Lite slave and the register file, on axil_clk. Commands, store loads
// and job results cross to and from core_clk as toggles and held levels,
// since the two clocks are related and every register here stays put for
// at least two core cycles. A START, BIST or store load is answered only
// after the core side has taken it, so a following read or command always
// sees its effect. The core reset arrives here as a register on axil_clk,
// and a command that was on its way when it began is answered but dropped.

module axil_regs #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               rst_sync_n,
  input  logic               core_reset,

  // AXI4-Lite slave
  input  logic [11:0]        axil_awaddr,
  input  logic               axil_awvalid,
  output logic               axil_awready,
  input  logic [31:0]        axil_wdata,
  input  logic [3:0]         axil_wstrb,
  input  logic               axil_wvalid,
  output logic               axil_wready,
  output logic [1:0]         axil_bresp,
  output logic               axil_bvalid,
  input  logic               axil_bready,
  input  logic [11:0]        axil_araddr,
  input  logic               axil_arvalid,
  output logic               axil_arready,
  output logic [31:0]        axil_rdata,
  output logic [1:0]         axil_rresp,
  output logic               axil_rvalid,
  input  logic               axil_rready,
  output logic               irq,

  // commands to the core
  output logic               start_request,
  output logic               bist_request,
  output logic               load_request,
  input  logic               start_taken,
  input  logic               bist_taken,
  input  logic               load_done,
  output logic [4:0]         shape_log_n,
  output logic [2:0]         shape_log_b,
  output logic [3:0]         shape_lanes,
  output logic [8:0]         program_length,
  output logic [8:0]         base_terms,
  output logic [8:0]         ext_terms,
  output logic [30:0]        coset_shift,
  output logic [30:0]        blowup_root,
  output logic [LANES-1:0]   load_select,
  output logic [11:0]        load_addr,
  output logic [31:0]        load_data,

  // status and events from the core
  input  logic               core_busy,
  input  logic               core_bist_busy,
  input  logic               done_event,
  input  logic               error_event,
  input  logic [3:0]         error_code,
  input  logic               bist_event,
  input  logic [4*LANES-1:0] bist_result,
  input  logic [24:0]        rows_in,
  input  logic [24:0]        quotients_out
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h43514501;

  // word addresses
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] IRQ_ENABLE = 10'h003;
  localparam logic [9:0] IRQ_STATUS = 10'h004;
  localparam logic [9:0] BIST_RESULT = 10'h005;
  localparam logic [9:0] CONFIG = 10'h006;
  localparam logic [9:0] JOB_SHAPE = 10'h008;
  localparam logic [9:0] JOB_PROGRAM = 10'h009;
  localparam logic [9:0] JOB_TERMS = 10'h00a;
  localparam logic [9:0] COSET_SHIFT = 10'h00b;
  localparam logic [9:0] BLOWUP_ROOT = 10'h00c;
  localparam logic [9:0] ROWS_IN = 10'h00d;
  localparam logic [9:0] QUOTIENTS_OUT = 10'h00e;
  localparam logic [9:0] LOAD_LANES = 10'h010;
  localparam logic [9:0] LOAD_ADDR = 10'h011;
  localparam logic [9:0] LOAD_DATA = 10'h012;

  // Readies wait one cycle after the AXI4-Lite reset. The core reset copy
  // is already a register, so it gates them directly.
  logic open;

  always_ff @(posedge clk) begin
    open <= rst_sync_n;
  end

  // write channel
  typedef enum logic [1:0] {
    COLLECT,
    EXECUTE,
    WAIT_CORE,
    RESPOND
  } write_state_t;

  write_state_t write_state;
  logic         aw_held;
  logic         w_held;
  logic [11:0]  write_addr;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         aw_accept;
  logic         w_accept;
  logic         bvalid_q;
  logic         write_error;

  assign axil_awready = open && write_state == COLLECT && !aw_held && rst_sync_n && !core_reset;
  assign axil_wready = open && write_state == COLLECT && !w_held && rst_sync_n && !core_reset;
  assign aw_accept = axil_awvalid && axil_awready;
  assign w_accept = axil_wvalid && axil_wready;
  assign axil_bvalid = bvalid_q && rst_sync_n;

  // The response is OKAY or SLVERR, so its low bit is constant. A two-bit
  // register lost that bit in synthesis and the rest of it under a new
  // name, and the RTL comparison could not pair them (run rtl-top-1).
  assign axil_bresp = write_error ? SLVERR : OKAY;

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_addr <= axil_awaddr;
    end
    if (w_accept) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // write decode
  logic [9:0] write_word;
  logic       write_mapped;
  logic       write_good;

  assign write_word = write_addr[11:2];

  always_comb begin
    case (write_word)
      ID, CTRL, STATUS, IRQ_ENABLE, IRQ_STATUS, BIST_RESULT, CONFIG,
      JOB_SHAPE, JOB_PROGRAM, JOB_TERMS, COSET_SHIFT, BLOWUP_ROOT,
      ROWS_IN, QUOTIENTS_OUT, LOAD_LANES, LOAD_ADDR, LOAD_DATA: begin
        write_mapped = 1'b1;
      end
      default: begin
        write_mapped = 1'b0;
      end
    endcase
  end

  assign write_good = write_mapped && write_addr[1:0] == 2'b00 && write_strobe == 4'b1111;

  // commands
  logic [11:0] load_pointer;
  logic idle;
  logic write_void;
  logic write_pending;
  logic store_address;
  logic do_start;
  logic do_bist;
  logic do_load;

  assign idle = !core_busy && !core_bist_busy && start_request == start_taken && bist_request == bist_taken
                && !write_void && !core_reset;
  assign store_address = load_pointer[11:8] == 4'h0
                         || load_pointer[11:4] == 8'h10
                         || load_pointer[11:10] == 2'b01;
  assign do_start = write_state == EXECUTE && write_good && write_word == CTRL && write_data[0] && idle;
  assign do_bist = write_state == EXECUTE && write_good && write_word == CTRL
                   && !write_data[0] && write_data[1] && idle;
  assign do_load = write_state == EXECUTE && write_good && write_word == LOAD_DATA && idle && store_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_state <= COLLECT;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      write_error <= 1'b0;
    end else begin
      case (write_state)
        COLLECT: begin
          if (aw_accept) begin
            aw_held <= 1'b1;
          end
          if (w_accept) begin
            w_held <= 1'b1;
          end
          if ((aw_held || aw_accept) && (w_held || w_accept)) begin
            write_state <= EXECUTE;
          end
        end
        EXECUTE: begin
          write_error <= !write_good;
          if (do_start || do_bist || do_load) begin
            write_state <= WAIT_CORE;
          end else begin
            bvalid_q <= 1'b1;
            write_state <= RESPOND;
          end
        end
        WAIT_CORE: begin
          if (start_request == start_taken && bist_request == bist_taken && load_request == load_done) begin
            bvalid_q <= 1'b1;
            write_state <= RESPOND;
          end
        end
        RESPOND: begin
          if (axil_bready) begin
            bvalid_q <= 1'b0;
            aw_held <= 1'b0;
            w_held <= 1'b0;
            write_state <= COLLECT;
          end
        end
        default: begin
          write_state <= COLLECT;
        end
      endcase
    end
  end

  // A write that is held in the pin slices or here when the core reset
  // begins is marked, and carried out after the reset without its command.
  // The slices hold a request through the reset, so without the mark a
  // START taken just before it would start a job after the release.
  assign write_pending = write_state == COLLECT
                         && (axil_awvalid || axil_wvalid || aw_held || w_held);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_void <= 1'b0;
    end else if (write_state == EXECUTE) begin
      write_void <= 1'b0;
    end else if (core_reset && write_pending) begin
      write_void <= 1'b1;
    end
  end

  // While the core is in reset, the request toggles clear, and the core
  // side copies them: if each side copied the other, neither would ever
  // load a constant from power-up (run reset-xcheck-1). During a reset of
  // this side alone, the toggles follow the core side, so nothing pending
  // is left for the core to act on.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      start_request <= 1'b0;
      bist_request <= 1'b0;
      load_request <= 1'b0;
    end else if (reset) begin
      start_request <= start_taken;
      bist_request <= bist_taken;
      load_request <= load_done;
    end else begin
      if (do_start) begin
        start_request <= !start_request;
      end
      if (do_bist) begin
        bist_request <= !bist_request;
      end
      if (do_load) begin
        load_request <= !load_request;
      end
    end
  end

  // registers
  logic                 write_effect;
  logic [2:0]           irq_enable;
  logic [2:0]           irq_status;
  logic                 done;
  logic                 error;
  logic [3:0]           job_error_code;
  logic                 bist_done;
  logic [4*LANES-1:0]   bist_fail;
  logic                 done_seen;
  logic                 error_seen;
  logic                 bist_seen;
  logic                 done_arrives;
  logic                 status_busy;
  logic                 status_bist_busy;
  logic                 error_arrives;
  logic                 bist_arrives;
  logic [2:0]           irq_set;
  logic [2:0]           irq_clear;

  assign write_effect = write_state == EXECUTE && write_good;

  always_ff @(posedge clk) begin
    if (reset) begin
      shape_log_n <= '0;
      shape_log_b <= '0;
      shape_lanes <= '0;
      program_length <= '0;
      base_terms <= '0;
      ext_terms <= '0;
      coset_shift <= '0;
      blowup_root <= '0;
      load_select <= '0;
      load_pointer <= '0;
      irq_enable <= '0;
    end else if (write_effect) begin
      case (write_word)
        IRQ_ENABLE: begin
          irq_enable <= write_data[2:0];
        end
        JOB_SHAPE: begin
          shape_log_n <= write_data[4:0];
          shape_log_b <= write_data[10:8];
          shape_lanes <= write_data[19:16];
        end
        JOB_PROGRAM: begin
          program_length <= write_data[8:0];
        end
        JOB_TERMS: begin
          base_terms <= write_data[8:0];
          ext_terms <= write_data[24:16];
        end
        COSET_SHIFT: begin
          coset_shift <= write_data[30:0];
        end
        BLOWUP_ROOT: begin
          blowup_root <= write_data[30:0];
        end
        LOAD_LANES: begin
          load_select <= write_data[LANES-1:0];
        end
        LOAD_ADDR: begin
          load_pointer <= write_data[11:0];
        end
        LOAD_DATA: begin
          load_pointer <= load_pointer + 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // The word goes out with the address it was written to, before the
  // increment.
  always_ff @(posedge clk) begin
    if (do_load) begin
      load_addr <= load_pointer;
      load_data <= write_data;
    end
  end

  // job and BIST results
  // BUSY reads high until the job's done or error toggle has landed, so a
  // STATUS read never sees BUSY and DONE both low at the end of a job, and
  // BIST_BUSY likewise waits for BIST_DONE.
  assign status_busy = core_busy || done_event != done_seen || error_event != error_seen;
  assign status_bist_busy = core_bist_busy || bist_event != bist_seen;

  assign done_arrives = done_event != done_seen && !core_reset && rst_sync_n;
  assign error_arrives = error_event != error_seen && !core_reset && rst_sync_n;
  assign bist_arrives = bist_event != bist_seen && !core_reset && rst_sync_n;

  // A core reset clears the event toggles, so they are followed without
  // effect for as long as it lasts. During a reset of this domain alone they
  // are held instead, and an event that comes in meanwhile lands in the
  // fresh registers.
  //
  // The toggles, the result flags and IRQ_STATUS take their reset from the
  // synchronizer output, not from the registered reset a cycle behind it.
  // With the lag, an event taken in the first cycle of the reset was wiped
  // at the next edge, and after the release the first read could show BUSY
  // low before DONE had set.
  always_ff @(posedge clk) begin
    if (core_reset || rst_sync_n) begin
      done_seen <= done_event;
      error_seen <= error_event;
      bist_seen <= bist_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      done <= 1'b0;
      error <= 1'b0;
      job_error_code <= '0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      if (done_arrives) begin
        done <= 1'b1;
      end
      if (error_arrives) begin
        error <= 1'b1;
        job_error_code <= error_code;
      end
      if (bist_arrives) begin
        bist_done <= 1'b1;
        bist_fail <= bist_result;
      end

      // A command can be taken in the cycle where the previous result
      // arrives, and its clear must win.
      if (do_start) begin
        done <= 1'b0;
        error <= 1'b0;
        job_error_code <= '0;
      end
      if (do_bist) begin
        bist_done <= 1'b0;
        bist_fail <= '0;
      end
    end
  end

  // interrupt
  assign irq_set = {bist_arrives && !bist_done, error_arrives && !error, done_arrives && !done};
  assign irq_clear = write_effect && write_word == IRQ_STATUS ? write_data[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign irq = (|(irq_status & irq_enable)) && rst_sync_n;

  // read channel
  logic        rvalid_q;
  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  assign axil_arready = open && !rvalid_q && rst_sync_n && !core_reset;
  assign axil_rvalid = rvalid_q && rst_sync_n;
  assign read_word = axil_araddr[11:2];

  always_comb begin
    read_mapped = 1'b1;
    read_value = '0;
    case (read_word)
      ID: read_value = ID_VALUE;
      CTRL: read_value = '0;
      STATUS: read_value = {20'd0, job_error_code, 2'b00, |bist_fail, bist_done,
                            status_bist_busy, error, done, status_busy};
      IRQ_ENABLE: read_value = {29'd0, irq_enable};
      IRQ_STATUS: read_value = {29'd0, irq_status};
      BIST_RESULT: read_value = 32'(bist_fail);
      CONFIG: read_value = 32'(LANES);
      JOB_SHAPE: read_value = {12'd0, shape_lanes, 5'd0, shape_log_b, 3'd0, shape_log_n};
      JOB_PROGRAM: read_value = {23'd0, program_length};
      JOB_TERMS: read_value = {7'd0, ext_terms, 7'd0, base_terms};
      COSET_SHIFT: read_value = {1'b0, coset_shift};
      BLOWUP_ROOT: read_value = {1'b0, blowup_root};
      ROWS_IN: read_value = {7'd0, rows_in};
      QUOTIENTS_OUT: read_value = {7'd0, quotients_out};
      LOAD_LANES: read_value = 32'(load_select);
      LOAD_ADDR: read_value = {20'd0, load_pointer};
      LOAD_DATA: read_value = '0;
      default: read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rvalid_q <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= OKAY;
    end else if (axil_arvalid && axil_arready) begin
      rvalid_q <= 1'b1;
      axil_rdata <= read_mapped && axil_araddr[1:0] == 2'b00 ? read_value : '0;
      axil_rresp <= read_mapped && axil_araddr[1:0] == 2'b00 ? OKAY : SLVERR;
    end else if (axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

endmodule
