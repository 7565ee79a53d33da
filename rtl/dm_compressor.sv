// Carry-save reduction of partial-product rows to a sum and a carry row.
// Rows are taken three at a time through full-adder rows, level by level, so
// the depth grows with log1.5 of the row count. Constant zero bits in the
// rows are left for synthesis to fold away.
module dm_compressor #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(input int count);
    int remaining;
    int levels;
    remaining = count;
    levels = 0;
    while (remaining > 2) begin
      remaining = rows_after(remaining);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(input int level);
    int remaining;
    remaining = ROWS;
    for (int index = 0; index < level; index++) begin
      remaining = rows_after(remaining);
    end
    return remaining;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] tree [0:LEVELS][0:ROWS-1];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign tree[0][row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int LEFT = COUNT % 3;

    // full-adder rows
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      assign a = tree[level][3 * group];
      assign b = tree[level][3 * group + 1];
      assign c = tree[level][3 * group + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign tree[level + 1][2 * group] = a ^ b ^ c;
      assign tree[level + 1][2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    // rows passed down unchanged
    for (genvar row = 0; row < LEFT; row++) begin : g_pass
      assign tree[level + 1][2 * GROUPS + row] = tree[level][3 * GROUPS + row];
    end

    for (genvar row = 2 * GROUPS + LEFT; row < ROWS; row++) begin : g_unused
      assign tree[level + 1][row] = '0;
    end
  end

  if (ROWS > 1) begin : g_two
    assign sum = tree[LEVELS][0];
    assign carry = tree[LEVELS][1];
  end else begin : g_one
    assign sum = tree[LEVELS][0];
    assign carry = '0;
  end

endmodule
