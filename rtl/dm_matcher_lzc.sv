// Leading-zero count of a nonzero W-bit value, as a log-depth tree
module dm_matcher_lzc (
  input  logic [dm_pkg::W-1:0]         value,
  output logic [$clog2(dm_pkg::W)-1:0] zeros
);

  localparam int W = dm_pkg::W;
  localparam int LEVELS = $clog2(W);
  localparam int LEAVES = 2 ** LEVELS;

  // ones padded below the value never change the count of a nonzero value
  logic [LEAVES-1:0] padded;
  assign padded = {value, {(LEAVES - W){1'b1}}};

  // node j of a level covers leaves j * 2^level upwards, leaf 0 being the MSB
  logic             found [0:LEVELS][0:LEAVES-1];
  logic [LEVELS-1:0] count [0:LEVELS][0:LEAVES-1];

  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    assign found[0][leaf] = padded[LEAVES - 1 - leaf];
    assign count[0][leaf] = '0;
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar node = 0; node < (LEAVES >> level); node++) begin : g_node
      logic left_found;
      assign left_found = found[level - 1][2 * node];
      assign found[level][node] = left_found | found[level - 1][2 * node + 1];
      assign count[level][node] = left_found ? count[level - 1][2 * node] : (count[level - 1][2 * node + 1] | LEVELS'(1 << (level - 1)));
    end

    for (genvar node = LEAVES >> level; node < LEAVES; node++) begin : g_unused
      assign found[level][node] = 1'b0;
      assign count[level][node] = '0;
    end
  end

  assign zeros = count[LEVELS][0];

endmodule
