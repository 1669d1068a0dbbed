// March C- over the four lane SRAMs at once. The six elements run
// w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 up on solid
// backgrounds, one access a cycle. Each read is compared in the following
// cycle, when the macro drives its word, and a mismatch sets that memory's
// fail flag until the next start.

module lane_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         active,
  output logic         enable,
  output logic         write,
  output logic [7:0]   address,
  output logic         value,
  input  logic [63:0]  bank0_data,
  input  logic [63:0]  bank1_data,
  input  logic [31:0]  program_data,
  input  logic [127:0] challenge_data,
  output logic         done,
  output logic [3:0]   fail
);

  logic       running;
  logic [2:0] element;
  logic [7:0] counter;
  logic       phase;
  logic       two_access;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       element_step;
  logic       last_access;

  // element schedule
  assign two_access = element != 3'd0 && element != 3'd5;
  assign descending = element == 3'd3 || element == 3'd4;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign element_step = !two_access || phase;
  assign last_access = element == 3'd5 && counter == 8'hff;

  assign enable = running;
  assign write = element == 3'd0 || (two_access && phase);
  assign address = descending ? ~counter : counter;
  assign value = write ? write_value : read_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      counter <= '0;
      phase <= 1'b0;
    end else if (!running) begin
      running <= start;
      element <= '0;
      counter <= '0;
      phase <= 1'b0;
    end else begin
      phase <= two_access && !phase;
      if (element_step) begin
        counter <= counter + 8'd1;
      end
      if (element_step && counter == 8'hff) begin
        element <= element + 3'd1;
      end
      if (last_access) begin
        running <= 1'b0;
      end
    end
  end

  // compare
  logic check;
  logic expect_value;
  logic finishing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      finishing <= 1'b0;
    end else begin
      check <= running && !write;
      finishing <= running && last_access;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      expect_value <= value;
    end
  end

  assign active = running || finishing;

  logic [3:0] mismatch;

  assign mismatch[0] = bank0_data != {64{expect_value}};
  assign mismatch[1] = bank1_data != {64{expect_value}};
  assign mismatch[2] = program_data != {32{expect_value}};
  assign mismatch[3] = challenge_data != {128{expect_value}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= '0;
    end else if (start && !running) begin
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (finishing) begin
        done <= 1'b1;
      end
      if (check) begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule
