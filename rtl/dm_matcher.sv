// One binary matcher, a five-stage loop shared by the five slots.
// S1 reads the slot's bank and forms p = k r(n), S2 multiplies the range by p
// into carry-save form, S3 adds and truncates to the split, S4 compares
// the split with the offset and counts the leading zeros of the new range, and
// S5 normalises and writes the bank back. At a block start S1 takes the
// preload values instead of the bank and writes n, k and the field at once,
// because the preload buffer may be refilled before S5.
module dm_matcher (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    step,
  input  logic                    scan_en,
  input  logic [4:0]              slot_first,
  input  logic [4:0]              slot_last,
  input  logic                    request,
  input  logic                    start,
  input  logic [dm_pkg::W-1:0]    recip,
  input  logic [7:0]              count_init,
  input  logic [7:0]              ones_init,
  input  logic [127:0]            field_init,
  output logic [7:0]              count_first,
  output logic                    start_last,
  output logic                    decision_last,
  output logic [7:0]              count_last
);

  localparam int W = dm_pkg::W;
  localparam int SLOTS = dm_pkg::SLOTS;
  localparam int SHIFT_BITS = $clog2(W);
  localparam int PRODUCT = 2 * W;
  localparam int BOOTH_ROWS = W / 2 + 2;
  localparam int ONES_ROWS = 7;

  // The field buffer only keeps F[127:W], because its low W bits are zero at
  // the start and zeros are shifted in behind them.
  localparam int BUFFER = dm_pkg::FIELD_BITS - W;

  // A block starts with R = 2^W, held as 0 in W bits. R is never 0 otherwise,
  // and R - s and the compare are right modulo 2^W, so only the split needs
  // the full value: there s = (2^W p) >> W = p.
  localparam logic [W-1:0] RANGE_INIT = '0;

  // slot banks
  logic [W-1:0]      bank_range  [0:SLOTS-1];
  logic [W-1:0]      bank_offset [0:SLOTS-1];
  logic [7:0]        bank_count  [0:SLOTS-1];
  logic [7:0]        bank_ones   [0:SLOTS-1];
  logic [BUFFER-1:0] bank_field  [0:SLOTS-1];

  // S1 bank read
  logic [W-1:0] range_bank;
  logic [W-1:0] offset_bank;
  logic [7:0]   ones_bank;

  always_comb begin
    range_bank = '0;
    offset_bank = '0;
    count_first = '0;
    ones_bank = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      range_bank |= bank_range[slot] & {W{slot_first[slot]}};
      offset_bank |= bank_offset[slot] & {W{slot_first[slot]}};
      count_first |= bank_count[slot] & {8{slot_first[slot]}};
      ones_bank |= bank_ones[slot] & {8{slot_first[slot]}};
    end
  end

  logic [W-1:0] range_s1;
  logic [W-1:0] offset_s1;
  logic [7:0]   count_s1;
  logic [7:0]   ones_s1;

  assign range_s1 = start ? RANGE_INIT : range_bank;
  assign offset_s1 = start ? field_init[127 -: W] : offset_bank;
  assign count_s1 = start ? count_init : count_first;
  assign ones_s1 = start ? ones_init : ones_bank;

  // S1 step kind
  logic active_s1;
  logic forced_s1;
  logic update_s1;
  logic write_s1;
  logic forced_decision_s1;

  assign active_s1 = request & (count_s1 != 8'd0);
  assign forced_s1 = (ones_s1 == 8'd0) | (ones_s1 == count_s1);
  assign update_s1 = active_s1 & ~forced_s1;
  assign write_s1 = active_s1 | start;
  assign forced_decision_s1 = ones_s1 != 8'd0;

  // S1 product p = k r(n)
  // Only k < n reaches the arithmetic, so k[7] and r(1) never matter there and
  // p fits in W bits.
  logic [ONES_ROWS-1:0][W-1:0] ones_rows;
  logic [W-1:0] product_sum;
  logic [W-1:0] product_carry;
  logic [W-1:0] product_s1;

  for (genvar row = 0; row < ONES_ROWS; row++) begin : g_ones_row
    assign ones_rows[row] = {W{ones_s1[row]}} & (recip << row);
  end

  dm_compressor #(
    .ROWS  (ONES_ROWS),
    .WIDTH (W)
  ) u_product_tree (
    .rows  (ones_rows),
    .sum   (product_sum),
    .carry (product_carry)
  );

  dm_matcher_adder #(
    .WIDTH (W)
  ) u_product_adder (
    .a        (product_sum),
    .b        (product_carry),
    .carry_in (1'b0),
    .sum      (product_s1)
  );

  // S2 registers
  logic         clk_s2;
  logic [W-1:0] product_s2;
  logic [W-1:0] range_s2;
  logic [W-1:0] offset_s2;
  logic         active_s2;
  logic         update_s2;
  logic         write_s2;
  logic         start_s2;
  logic         forced_decision_s2;

  dm_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (clk_s2)
  );

  always_ff @(posedge clk_s2) begin
    product_s2 <= product_s1;
    range_s2 <= range_s1;
    offset_s2 <= offset_s1;
    forced_decision_s2 <= forced_decision_s1;
  end

  always_ff @(posedge clk_s2) begin
    if (reset) begin
      active_s2 <= 1'b0;
      update_s2 <= 1'b0;
      write_s2 <= 1'b0;
      start_s2 <= 1'b0;
    end else begin
      active_s2 <= active_s1;
      update_s2 <= update_s1;
      write_s2 <= write_s1;
      start_s2 <= start;
    end
  end

  // S2 range x p to carry-save
  logic [BOOTH_ROWS-1:0][PRODUCT-1:0] booth_rows;
  logic [PRODUCT-1:0] split_sum_s2;
  logic [PRODUCT-1:0] split_carry_s2;

  dm_booth u_booth (
    .multiplicand (range_s2),
    .multiplier   (product_s2),
    .rows         (booth_rows)
  );

  dm_compressor #(
    .ROWS  (BOOTH_ROWS),
    .WIDTH (PRODUCT)
  ) u_split_tree (
    .rows  (booth_rows),
    .sum   (split_sum_s2),
    .carry (split_carry_s2)
  );

  // S3 registers
  logic               clk_s3;
  logic [PRODUCT-1:0] split_sum_s3;
  logic [PRODUCT-1:0] split_carry_s3;
  logic [W-1:0]       product_s3;
  logic               full_s3;
  logic [W-1:0]       range_s3;
  logic [W-1:0]       offset_s3;
  logic               active_s3;
  logic               update_s3;
  logic               write_s3;
  logic               start_s3;
  logic               forced_decision_s3;

  dm_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (clk_s3)
  );

  always_ff @(posedge clk_s3) begin
    split_sum_s3 <= split_sum_s2;
    split_carry_s3 <= split_carry_s2;
    product_s3 <= product_s2;
    full_s3 <= range_s2 == '0;
    range_s3 <= range_s2;
    offset_s3 <= offset_s2;
    forced_decision_s3 <= forced_decision_s2;
  end

  always_ff @(posedge clk_s3) begin
    if (reset) begin
      active_s3 <= 1'b0;
      update_s3 <= 1'b0;
      write_s3 <= 1'b0;
      start_s3 <= 1'b0;
    end else begin
      active_s3 <= active_s2;
      update_s3 <= update_s2;
      write_s3 <= write_s2;
      start_s3 <= start_s2;
    end
  end

  // S3 add and truncate
  // The clamp to [1, R - 1] never acts here, so it is left out. With k >= 1
  // and n <= 128, p >= r(128) = 2^(W-7) and R >= 2^(W-1) give s >= 2^(W-8),
  // and p < 2^W gives s < R. At a block start s = p, which lies in the same
  // bounds against R = 2^W.
  logic [PRODUCT-1:0] split_full;
  logic [W-1:0]       split_s3;

  dm_matcher_adder #(
    .WIDTH (PRODUCT)
  ) u_split_adder (
    .a        (split_sum_s3),
    .b        (split_carry_s3),
    .carry_in (1'b0),
    .sum      (split_full)
  );

  assign split_s3 = full_s3 ? product_s3 : split_full[PRODUCT-1:W];

  // S4 registers
  logic         clk_s4;
  logic [W-1:0] split_s4;
  logic [W-1:0] range_s4;
  logic [W-1:0] offset_s4;
  logic         active_s4;
  logic         update_s4;
  logic         write_s4;
  logic         start_s4;
  logic         forced_decision_s4;

  dm_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    split_s4 <= split_s3;
    range_s4 <= range_s3;
    offset_s4 <= offset_s3;
    forced_decision_s4 <= forced_decision_s3;
  end

  always_ff @(posedge clk_s4) begin
    if (reset) begin
      active_s4 <= 1'b0;
      update_s4 <= 1'b0;
      write_s4 <= 1'b0;
      start_s4 <= 1'b0;
    end else begin
      active_s4 <= active_s3;
      update_s4 <= update_s3;
      write_s4 <= write_s3;
      start_s4 <= start_s3;
    end
  end

  // S4 compare and new interval
  logic [W:0]            offset_difference;
  logic                  below;
  logic [W-1:0]          range_rest;
  logic [SHIFT_BITS-1:0] zeros_split;
  logic [SHIFT_BITS-1:0] zeros_rest;
  logic [W-1:0]          range_new_s4;
  logic [W-1:0]          offset_new_s4;
  logic [SHIFT_BITS-1:0] zeros_s4;
  logic                  decision_s4;

  // O - s with its borrow on top, and R - s
  dm_matcher_adder #(
    .WIDTH (W + 1)
  ) u_offset_subtract (
    .a        ({1'b0, offset_s4}),
    .b        ({1'b1, ~split_s4}),
    .carry_in (1'b1),
    .sum      (offset_difference)
  );

  dm_matcher_adder #(
    .WIDTH (W)
  ) u_range_subtract (
    .a        (range_s4),
    .b        (~split_s4),
    .carry_in (1'b1),
    .sum      (range_rest)
  );

  assign below = offset_difference[W];

  dm_matcher_lzc u_zeros_split (
    .value (split_s4),
    .zeros (zeros_split)
  );

  dm_matcher_lzc u_zeros_rest (
    .value (range_rest),
    .zeros (zeros_rest)
  );

  always_comb begin
    range_new_s4 = range_s4;
    offset_new_s4 = offset_s4;
    zeros_s4 = '0;
    decision_s4 = forced_decision_s4;
    if (update_s4) begin
      decision_s4 = below;
      if (below) begin
        range_new_s4 = split_s4;
        zeros_s4 = zeros_split;
      end else begin
        range_new_s4 = range_rest;
        offset_new_s4 = offset_difference[W-1:0];
        zeros_s4 = zeros_rest;
      end
    end
  end

  // S5 registers
  logic                  clk_s5;
  logic [W-1:0]          range_s5;
  logic [W-1:0]          offset_s5;
  logic [SHIFT_BITS-1:0] zeros_s5;
  logic                  decision_s5;
  logic                  active_s5;
  logic                  write_s5;
  logic                  start_s5;

  dm_clock_gate u_gate_s5 (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (clk_s5)
  );

  always_ff @(posedge clk_s5) begin
    range_s5 <= range_new_s4;
    offset_s5 <= offset_new_s4;
    zeros_s5 <= zeros_s4;
  end

  always_ff @(posedge clk_s5) begin
    if (reset) begin
      decision_s5 <= 1'b0;
      active_s5 <= 1'b0;
      write_s5 <= 1'b0;
      start_s5 <= 1'b0;
    end else begin
      decision_s5 <= decision_s4;
      active_s5 <= active_s4;
      write_s5 <= write_s4;
      start_s5 <= start_s4;
    end
  end

  // S5 bank read
  logic [BUFFER-1:0] field_s5;
  logic [7:0]        count_s5;
  logic [7:0]        ones_s5;

  always_comb begin
    field_s5 = '0;
    count_s5 = '0;
    ones_s5 = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      field_s5 |= bank_field[slot] & {BUFFER{slot_last[slot]}};
      count_s5 |= bank_count[slot] & {8{slot_last[slot]}};
      ones_s5 |= bank_ones[slot] & {8{slot_last[slot]}};
    end
  end

  // S5 normalisation and count update
  logic [2*W-2:0]    offset_window;
  logic [2*W-2:0]    offset_shifted;
  logic [W-1:0]      range_next;
  logic [W-1:0]      offset_next;
  logic [BUFFER-1:0] field_next;
  logic [7:0]        count_next;
  logic [7:0]        ones_next;

  assign offset_window = {offset_s5, field_s5[BUFFER-1 -: W-1]};
  assign offset_shifted = offset_window << zeros_s5;
  assign offset_next = offset_shifted[2*W-2 -: W];
  assign range_next = range_s5 << zeros_s5;
  assign field_next = field_s5 << zeros_s5;
  assign count_next = count_s5 - {7'd0, active_s5};
  assign ones_next = ones_s5 - {7'd0, active_s5 & decision_s5};

  assign start_last = start_s5;
  assign decision_last = decision_s5;
  assign count_last = count_next;

  // slot banks, written by S5 or by a block start in S1
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bank
    logic bank_clk;
    logic bank_enable;

    assign bank_enable = reset | (step & ((slot_first[slot] & start) | (slot_last[slot] & write_s5)));

    dm_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [W-1:0]      range;
    logic [W-1:0]      offset;
    logic [7:0]        count;
    logic [7:0]        ones;
    logic [BUFFER-1:0] field;

    always_ff @(posedge bank_clk) begin
      if (reset) begin
        count <= '0;
        ones <= '0;
      end else if (slot_first[slot]) begin
        count <= count_init;
        ones <= ones_init;
      end else begin
        count <= count_next;
        ones <= ones_next;
      end
    end

    // range and offset of a starting slot are rewritten by its own S5
    always_ff @(posedge bank_clk) begin
      range <= range_next;
      offset <= offset_next;
      if (slot_first[slot]) begin
        field <= field_init[BUFFER-1:0];
      end else begin
        field <= field_next;
      end
    end

    assign bank_range[slot] = range;
    assign bank_offset[slot] = offset;
    assign bank_count[slot] = count;
    assign bank_ones[slot] = ones;
    assign bank_field[slot] = field;
  end

endmodule
