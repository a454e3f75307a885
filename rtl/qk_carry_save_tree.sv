// Carry-save reduction of equal-width rows with 3:2 counters.
// Each level groups the rows in threes and replaces every group by a sum row and a
// carry row; leftover rows pass through. Levels are added until at most OUTPUTS rows
// remain (missing outputs are zero). Arithmetic is modulo 2^WIDTH.
module qk_carry_save_tree #(
  parameter int INPUTS = 32,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 43
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  function automatic int rows_after(input int levels);
    int rows;
    rows = INPUTS;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_after(LEVELS);

  logic [INPUTS-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT_ROWS = ROWS - GROUPS;

    // 3:2 counters
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x = level_rows[level][3*group];
      assign y = level_rows[level][3*group+1];
      assign z = level_rows[level][3*group+2];
      assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);
      assign level_rows[level+1][2*group] = x ^ y ^ z;
      assign level_rows[level+1][2*group+1] = {majority, 1'b0};
    end

    // Rows left over
    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign level_rows[level+1][row-GROUPS] = level_rows[level][row];
    end

    for (genvar row = NEXT_ROWS; row < INPUTS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : g_out
    if (row < FINAL_ROWS) begin : g_row
      assign rows_out[row] = level_rows[LEVELS][row];
    end else begin : g_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
