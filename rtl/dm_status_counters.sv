// Status counters STAT_FRAMES, STAT_BLOCKS, STAT_CLEANED and STAT_EMPTY
module dm_status_counters (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [3:0]  increment,
  input  logic [1:0]  select,
  output logic [31:0] value
);

  logic [3:0][31:0] counts;

  for (genvar index = 0; index < 4; index++) begin : counter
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

  assign value = counts[select];

endmodule
