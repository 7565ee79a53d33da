// Field extraction for one preload word. The first stage picks the two frame
// words that hold the 64 bits at the offset and shifts them by whole bytes.
// The second shifts by the remaining bits, clears the bits past the field's
// end and reverses the order, so the first field bit lands in bit 63.
module dm_field_extract (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [255:0] frame,
  input  logic [7:0]   offset,
  input  logic [6:0]   count,
  input  logic         direct,
  input  logic [23:0]  value,
  output logic [63:0]  word
);

  // Word select and byte shift
  logic [1:0]   low_index;
  logic [1:0]   high_index;
  logic [127:0] window;
  logic [127:0] byte_shifted;

  // Offset bit 8 is dropped and the high word wraps from word 3 to word 0.
  // Both only touch bits past the field's end, which the mask clears.
  assign low_index = offset[7:6];
  assign high_index = low_index + 2'd1;
  assign window = {frame[64 * high_index +: 64], frame[64 * low_index +: 64]};
  assign byte_shifted = window >> {offset[5:3], 3'b000};

  logic        stage_clk;
  logic [70:0] stage_bits;
  logic [2:0]  stage_shift;
  logic [6:0]  stage_count;
  logic        stage_direct;

  dm_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_bits <= direct ? {47'd0, value} : byte_shifted[70:0];
    stage_shift <= offset[2:0];
    stage_count <= count;
    stage_direct <= direct;
  end

  // Bit shift, length mask and bit order
  logic [70:0] bit_shifted;
  logic [63:0] length_mask;
  logic [63:0] field_bits;
  logic [63:0] field_word;

  assign bit_shifted = stage_bits >> stage_shift;
  assign length_mask = ~({64{1'b1}} << stage_count);
  assign field_bits = bit_shifted[63:0] & length_mask;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      field_word[63 - j] = field_bits[j];
    end
  end

  assign word = stage_direct ? stage_bits[63:0] : field_word;

endmodule
