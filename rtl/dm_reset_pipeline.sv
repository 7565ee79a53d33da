// Core reset entry and its distribution to the top's units and the tiles
module dm_reset_pipeline (
  input  logic clk,
  input  logic rst_in_n,
  output logic schedule_reset,
  output logic tile_rst_n,
  output logic core_reset
);

  logic sync_rst_n;

  dm_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .rst_out_n (sync_rst_n)
  );

  // The broadcast runs two stages ahead of the units: its first triple
  // must already sit in the distribution register when the tiles and the
  // top's units leave reset together.
  always_ff @(posedge clk) begin
    schedule_reset <= !sync_rst_n;
    tile_rst_n <= !schedule_reset;
    core_reset <= !tile_rst_n;
  end

  // synthesis translate_off
  // Arms the core_clk checks (dm_pkg) once the pin has been low at six
  // edges: two for the synchronizer, three for the stages above, and one
  // for the units' own reset.
  int unsigned pin_low_edges;
  initial begin
    pin_low_edges = 0;
    dm_pkg::core_checks_armed = 1'b0;
  end
  always @(posedge clk) begin
    if (rst_in_n) begin
      pin_low_edges <= 0;
    end else if (pin_low_edges < 6) begin
      pin_low_edges <= pin_low_edges + 1;
    end else begin
      dm_pkg::core_checks_armed <= 1'b1;
    end
  end
  // synthesis translate_on

endmodule
