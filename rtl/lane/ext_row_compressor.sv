// Carry-save reduction of any number of rows to two

module ext_row_compressor #(
  parameter int ROWS = 8,
  parameter int WIDTH = 72
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows_in,
  output logic [1:0][WIDTH-1:0]      rows_out
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int NEXT = rows_after(level + 1);

    csa_layer #(.ROWS(COUNT), .WIDTH(WIDTH)) u_layer (
      .rows_in  (stage[level][COUNT-1:0]),
      .rows_out (stage[level+1][NEXT-1:0])
    );

    assign stage[level+1][ROWS-1:NEXT] = '0;
  end

  assign rows_out = stage[LEVELS][1:0];

endmodule
