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

endmodule
