// Kogge-Stone adder, so the wide adds stay log-depth whatever the mapping
module dm_matcher_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits  [0:LEVELS];
  logic [WIDTH-1:0] propagate_bits [0:LEVELS];
  logic [WIDTH-1:0] half_sum;

  // carry-in enters as the generate of bit 0
  assign half_sum = a ^ b;
  assign generate_bits[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_bits[0] = half_sum;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= DISTANCE) begin : g_merge
        assign generate_bits[level][bit_index] = generate_bits[level - 1][bit_index] | (propagate_bits[level - 1][bit_index] & generate_bits[level - 1][bit_index - DISTANCE]);
        assign propagate_bits[level][bit_index] = propagate_bits[level - 1][bit_index] & propagate_bits[level - 1][bit_index - DISTANCE];
      end else begin : g_keep
        assign generate_bits[level][bit_index] = generate_bits[level - 1][bit_index];
        assign propagate_bits[level][bit_index] = propagate_bits[level - 1][bit_index];
      end
    end
  end

  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};

endmodule
