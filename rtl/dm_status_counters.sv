// Status counters STAT_FRAMES, STAT_BLOCKS, STAT_CLEANED, STAT_EMPTY and
// STAT_STALLS. The select is the word offset's low three bits: 0x010 to 0x01C
// give 4 to 7, and 0x020 gives 0.
module dm_status_counters (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [4:0]  increment,
  input  logic [2:0]  select,
  output logic [31:0] value
);

  logic [4:0][31:0] counts;

  for (genvar index = 0; index < 5; index++) begin : counter
    logic counter_clk;
    logic [31:0] count;

    dm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (increment[index] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (core_reset) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counts[index] = count;
  end

  assign value = select[2] ? counts[select[1:0]] : counts[4];

endmodule
