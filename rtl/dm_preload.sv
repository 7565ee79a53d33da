// Preload buffer for the next block's three fields and counts
module dm_preload (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write,
  input  logic [2:0]   address,
  input  logic [63:0]  data,
  output logic [127:0] level1_field,
  output logic [127:0] inner_field,
  output logic [127:0] outer_field,
  output logic [7:0]   level1_ones,
  output logic [7:0]   inner_ones,
  output logic [7:0]   outer_ones
);

  localparam int FIELD_WORDS = 6;
  localparam int COUNT_WORD = 6;

  logic [63:0] field_words [0:FIELD_WORDS-1];

  // field words
  for (genvar word = 0; word < FIELD_WORDS; word++) begin : g_field_word
    logic word_clk;

    dm_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (write & (address == 3'(word)))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= data;
    end

    assign field_words[word] = stored;
  end

  // count word, cleared so that group 0 is empty
  logic        count_clk;
  logic [23:0] counts;

  dm_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (reset | (write & (address == 3'(COUNT_WORD)))),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      counts <= '0;
    end else begin
      counts <= data[23:0];
    end
  end

  assign level1_field = {field_words[0], field_words[1]};
  assign inner_field = {field_words[2], field_words[3]};
  assign outer_field = {field_words[4], field_words[5]};
  assign level1_ones = counts[7:0];
  assign inner_ones = counts[15:8];
  assign outer_ones = counts[23:16];

endmodule
