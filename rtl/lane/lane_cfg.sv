// Configuration write decode. One write a cycle is registered with its
// address decoded, then goes to the stores, the job registers or BIST. The
// challenge store takes whole words, so coefficients 0 to 2 are staged here
// and the word is written when coefficient 3 arrives.

module lane_cfg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         write_valid,
  input  logic [11:0]  write_address,
  input  logic [31:0]  write_data,

  output logic         program_write,
  output logic [7:0]   program_address,
  output logic [31:0]  program_data,
  output logic         constant_write,
  output logic         zinv_write,
  output logic [3:0]   table_index,
  output logic [30:0]  table_data,
  output logic         challenge_write,
  output logic [7:0]   challenge_address,
  output logic [127:0] challenge_data,

  output logic         job_start,
  output logic [8:0]   program_length,
  output logic [8:0]   base_terms,
  output logic [8:0]   ext_terms,
  output logic         end_of_job,
  output logic         bist_start
);

  // decode
  logic [9:0]  address;
  logic [31:0] data;
  logic        program_hit;
  logic        constant_hit;
  logic        zinv_hit;
  logic        challenge_hit;
  logic        job_hit;
  logic        terms_hit;
  logic        end_hit;
  logic        bist_hit;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      address <= write_address[9:0];
      data <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_hit <= 1'b0;
      constant_hit <= 1'b0;
      zinv_hit <= 1'b0;
      challenge_hit <= 1'b0;
      job_hit <= 1'b0;
      terms_hit <= 1'b0;
      end_hit <= 1'b0;
      bist_hit <= 1'b0;
    end else begin
      program_hit <= write_valid && write_address[11:8] == 4'h0;
      constant_hit <= write_valid && write_address[11:4] == 8'h10;
      zinv_hit <= write_valid && write_address[11:4] == 8'h11;
      challenge_hit <= write_valid && write_address[11:10] == 2'b01;
      job_hit <= write_valid && write_address == 12'h120;
      terms_hit <= write_valid && write_address == 12'h121;
      end_hit <= write_valid && write_address == 12'h122;
      bist_hit <= write_valid && write_address == 12'h123;
    end
  end

  // stores
  assign program_write = program_hit;
  assign program_address = address[7:0];
  assign program_data = data;
  assign constant_write = constant_hit;
  assign zinv_write = zinv_hit;
  assign table_index = address[3:0];
  assign table_data = data[30:0];

  // challenge staging
  logic [30:0] staged [3];

  for (genvar k = 0; k < 3; k++) begin : g_staged
    always_ff @(posedge clk) begin
      if (challenge_hit && address[1:0] == k) begin
        staged[k] <= data[30:0];
      end
    end
  end

  assign challenge_write = challenge_hit && address[1:0] == 2'd3;
  assign challenge_address = address[9:2];
  assign challenge_data = {1'b0, data[30:0], 1'b0, staged[2], 1'b0, staged[1], 1'b0, staged[0]};

  // job registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      program_length <= '0;
      base_terms <= '0;
      ext_terms <= '0;
    end else begin
      if (job_hit) begin
        program_length <= data[8:0];
      end
      if (terms_hit) begin
        base_terms <= data[8:0];
        ext_terms <= data[24:16];
      end
    end
  end

  assign job_start = job_hit;
  assign end_of_job = end_hit;
  assign bist_start = bist_hit;

endmodule
