// Radix-4 Booth partial products of two unsigned W-bit operands.
// The multiplier is recoded into W/2 + 1 signed digits, each selecting 0, 1 or
// 2 times the multiplicand, inverted when negative. The sign of each row is
// folded into one constant row, and the +1 of a negative row sits in the free
// low bits of the next row, so every row is a plain bit vector for the tree.
module dm_booth (
  input  logic [dm_pkg::W-1:0]                   multiplicand,
  input  logic [dm_pkg::W-1:0]                   multiplier,
  output logic [dm_pkg::W/2+1:0][2*dm_pkg::W-1:0] rows
);

  localparam int W = dm_pkg::W;
  localparam int DIGITS = W / 2 + 1;
  localparam int PRODUCT = 2 * W;

  function automatic logic [PRODUCT-1:0] sign_constant();
    logic [PRODUCT-1:0] constant;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (2 * digit + W + 1 < PRODUCT) begin
        constant = constant - (PRODUCT'(1) << (2 * digit + W + 1));
      end
    end
    return constant;
  endfunction

  // multiplier bits with a zero below bit 0 and zeros above the top
  logic [2*DIGITS:0] extended;
  assign extended = {{(2 * DIGITS - W){1'b0}}, multiplier, 1'b0};

  logic [DIGITS-1:0] negative;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    logic one;
    logic two;
    logic [W:0] magnitude;
    logic [W+1:0] partial;
    logic [PRODUCT+W+1:0] placed;

    assign high = extended[2 * digit + 2];
    assign middle = extended[2 * digit + 1];
    assign low = extended[2 * digit];

    // digit = -2 high + middle + low
    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high;

    assign magnitude = ({(W + 1){one}} & {1'b0, multiplicand}) | ({(W + 1){two}} & {multiplicand, 1'b0});
    assign partial = {~high, magnitude ^ {(W + 1){high}}};

    if (digit == 0) begin : g_first
      assign placed = {{(PRODUCT){1'b0}}, partial};
    end else begin : g_next
      assign placed = {{(PRODUCT - 2 * digit){1'b0}}, partial, 1'b0, negative[digit - 1], {(2 * digit - 2){1'b0}}};
    end

    assign rows[digit] = placed[PRODUCT-1:0];
  end

  assign rows[DIGITS] = sign_constant();

endmodule
