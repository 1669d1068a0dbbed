// Inverse-zerofier table. At job start the unit lifts the coset shift s and
// the blowup root w into Montgomery form, squares s up to s^n, and walks
// t_k = s^n * w^k to get Z_k = t_k - 1 and the prefix products of the Z_k.
// One inversion of the full product (a power to p - 2) then gives every
// 1/Z_k by back substitution, highest k first. Each entry is taken out of
// Montgomery form and written to the lanes at 0x110 + k as soon as it is
// known. Every step waits for its own result, so a single multiplier does
// all of it in about 1,000 cycles.

module zinv_unit #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  // job
  input  logic             start,
  input  logic [30:0]      coset_shift,
  input  logic [30:0]      blowup_root,
  input  logic [4:0]       log_n,
  input  logic [2:0]       log_b,
  input  logic [LANES-1:0] lane_select,
  output logic             done,
  output logic             zero,

  // table writes to the configuration bus
  output logic             cfg_valid,
  output logic [LANES-1:0] cfg_select,
  output logic [11:0]      cfg_addr,
  output logic [31:0]      cfg_data,
  input  logic             cfg_ready
);

  // Must match the LATENCY of mont_mac.
  localparam int MAC_LATENCY = 5;

  // Montgomery constants for p = 2^31 - 2^27 + 1 and R = 2^32
  localparam logic [30:0] R_SQUARED = 31'd1172168163;
  localparam logic [30:0] ONE = 31'd268435454;
  localparam logic [30:0] MINUS_ONE = 31'd1744830467;
  localparam logic [30:0] EXPONENT = 31'h77ffffff;

  typedef enum logic [3:0] {
    IDLE,
    LIFT_SHIFT,
    LIFT_ROOT,
    SQUARE,
    ZERO,
    PREFIX,
    STEP,
    CHECK,
    POWER_SQUARE,
    POWER_MULTIPLY,
    BACK,
    BACK_PREFIX,
    BACK_ZERO,
    LOWER,
    SEND
  } zinv_state_t;

  zinv_state_t state;
  logic [30:0] power;
  logic [30:0] root;
  logic [30:0] product;
  logic [30:0] value;
  logic [30:0] table_store [32];
  logic [3:0]  coset;
  logic [3:0]  last_coset;
  logic [4:0]  count;
  logic        issued;
  logic [2:0]  wait_count;
  logic        result_ready;

  assign last_coset = 4'((5'd1 << log_b) - 5'd1);

  // multiplier operands
  logic [30:0] mac_a;
  logic [30:0] mac_b;
  logic [30:0] mac_c;
  logic [30:0] mac_result;

  always_comb begin
    mac_a = power;
    mac_b = power;
    mac_c = '0;
    case (state)
      LIFT_SHIFT: begin
        mac_a = coset_shift;
        mac_b = R_SQUARED;
      end
      LIFT_ROOT: begin
        mac_a = blowup_root;
        mac_b = R_SQUARED;
      end
      ZERO: begin
        mac_b = ONE;
        mac_c = MINUS_ONE;
      end
      PREFIX: begin
        mac_a = product;
        mac_b = value;
      end
      STEP: begin
        mac_b = root;
      end
      POWER_MULTIPLY: begin
        mac_b = product;
      end
      BACK_PREFIX: begin
        mac_b = table_store[{1'b0, coset - 1'b1}];
      end
      BACK_ZERO: begin
        mac_b = table_store[{1'b1, coset}];
      end
      LOWER: begin
        mac_a = value;
        mac_b = 31'd1;
      end
      default: begin
      end
    endcase
  end

  mont_mac u_mac (
    .clk     (clk),
    .advance (1'b1),
    .a       (mac_a),
    .b       (mac_b),
    .c       (mac_c),
    .result  (mac_result)
  );

  // Each multiplying state issues once and waits for its result.
  logic multiplying;

  assign multiplying = state != IDLE && state != CHECK && state != BACK && state != SEND;
  assign result_ready = issued && wait_count == 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
      wait_count <= '0;
    end else if (multiplying && !issued) begin
      issued <= 1'b1;
      wait_count <= 3'(MAC_LATENCY);
    end else if (result_ready) begin
      issued <= 1'b0;
    end else if (issued) begin
      wait_count <= wait_count - 1'b1;
    end
  end

  // Table of prefix products (entries 0 to 15) and of Z_k (16 to 31). Z_0
  // is also the first prefix product, and its own entry is never read.
  logic       store_write;
  logic [4:0] store_address;

  assign store_write = result_ready && (state == ZERO || state == PREFIX);
  assign store_address = state == ZERO && coset != '0 ? {1'b1, coset} : {1'b0, coset};

  // Entry 16 would hold Z_0, which the prefix entry 0 already holds, so it
  // has no register. Its gate's enable would be constant and leave the
  // register unclocked for the timer.
  for (genvar entry = 0; entry < 32; entry++) begin : gen_store
    if (entry == 16) begin : gen_unused
      assign table_store[entry] = '0;
    end else begin : gen_entry
      logic        entry_clk;
      logic [30:0] entry_value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (store_write && store_address == 5'(entry)),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_value <= mac_result;
      end

      assign table_store[entry] = entry_value;
    end
  end

  // table walk
  assign cfg_valid = state == SEND;
  assign cfg_select = lane_select;
  assign cfg_addr = 12'h110 + {8'd0, coset};
  assign cfg_data = {1'b0, value};

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      zero <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LIFT_SHIFT;
            zero <= 1'b0;
            coset <= '0;
          end
        end
        LIFT_SHIFT: begin
          if (result_ready) begin
            power <= mac_result;
            state <= LIFT_ROOT;
          end
        end
        LIFT_ROOT: begin
          if (result_ready) begin
            root <= mac_result;
            count <= log_n;
            state <= SQUARE;
          end
        end
        SQUARE: begin
          if (result_ready) begin
            power <= mac_result;
            count <= count - 1'b1;
            if (count == 5'd1) begin
              state <= ZERO;
            end
          end
        end
        ZERO: begin
          if (result_ready) begin
            value <= mac_result;
            if (coset != '0) begin
              state <= PREFIX;
            end else if (coset == last_coset) begin
              product <= mac_result;
              state <= CHECK;
            end else begin
              product <= mac_result;
              state <= STEP;
            end
          end
        end
        PREFIX: begin
          if (result_ready) begin
            product <= mac_result;
            if (coset == last_coset) begin
              state <= CHECK;
            end else begin
              state <= STEP;
            end
          end
        end
        STEP: begin
          if (result_ready) begin
            power <= mac_result;
            coset <= coset + 1'b1;
            state <= ZERO;
          end
        end
        CHECK: begin
          // The product of the Z_k is zero exactly when one of them is.
          if (product == '0) begin
            zero <= 1'b1;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            power <= product;
            count <= 5'd29;
            state <= POWER_SQUARE;
          end
        end
        POWER_SQUARE: begin
          if (result_ready) begin
            power <= mac_result;
            if (EXPONENT[count]) begin
              state <= POWER_MULTIPLY;
            end else if (count == '0) begin
              state <= BACK;
            end else begin
              count <= count - 1'b1;
            end
          end
        end
        POWER_MULTIPLY: begin
          if (result_ready) begin
            power <= mac_result;
            count <= count - 1'b1;
            if (count == '0) begin
              state <= BACK;
            end else begin
              state <= POWER_SQUARE;
            end
          end
        end
        BACK: begin
          if (coset == '0) begin
            value <= power;
            state <= LOWER;
          end else begin
            state <= BACK_PREFIX;
          end
        end
        BACK_PREFIX: begin
          if (result_ready) begin
            value <= mac_result;
            state <= BACK_ZERO;
          end
        end
        BACK_ZERO: begin
          if (result_ready) begin
            power <= mac_result;
            state <= LOWER;
          end
        end
        LOWER: begin
          if (result_ready) begin
            value <= mac_result;
            state <= SEND;
          end
        end
        SEND: begin
          if (cfg_ready) begin
            if (coset == '0) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              coset <= coset - 1'b1;
              state <= BACK;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
