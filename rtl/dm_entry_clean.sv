// Composition entry cleaning, two register stages and the clamp of the last field
module dm_entry_clean (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        entry_load,
  input  logic [63:0] entry,
  output logic        clean_valid,
  output logic [47:0] clean_entry,
  output logic        clean_changed
);

  localparam logic [7:0] FIELD_LIMIT = 8'd128;
  localparam logic [7:0] FRAME_ROOM = 8'd250;

  // Raw fields
  logic [7:0] raw_k1;
  logic [7:0] raw_k_in;
  logic [7:0] raw_k_out;
  logic [7:0] raw_m1;
  logic [7:0] raw_m_in;
  logic [7:0] raw_m_out;

  assign raw_k1 = entry[7:0];
  assign raw_k_in = entry[15:8];
  assign raw_k_out = entry[23:16];
  assign raw_m1 = entry[39:32];
  assign raw_m_in = entry[47:40];
  assign raw_m_out = entry[55:48];

  // Level-1 count and field length
  logic       k1_over;
  logic       m1_over;
  logic       first_valid;
  logic       first_clk;
  logic [7:0] first_k1;
  logic [7:0] first_k_in;
  logic [7:0] first_k_out;
  logic [7:0] first_m1;
  logic [7:0] first_m_in;
  logic [7:0] first_m_out;
  logic       first_changed;

  assign k1_over = raw_k1 > FIELD_LIMIT;
  assign m1_over = raw_m1 > FIELD_LIMIT;

  dm_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (entry_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_k1 <= k1_over ? FIELD_LIMIT : raw_k1;
    first_m1 <= m1_over ? FIELD_LIMIT : raw_m1;
    first_k_in <= raw_k_in;
    first_k_out <= raw_k_out;
    first_m_in <= raw_m_in;
    first_m_out <= raw_m_out;
    first_changed <= k1_over | m1_over;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= entry_load;
    end
  end

  // Branch counts and inner field length
  logic [7:0] k_in_limit;
  logic [7:0] m1_room;
  logic [7:0] m_in_limit;
  logic       k_in_over;
  logic       k_out_over;
  logic       m_in_over;
  logic       second_valid;
  logic       second_clk;
  logic [7:0] second_k1;
  logic [7:0] second_k_in;
  logic [7:0] second_k_out;
  logic [7:0] second_m1;
  logic [7:0] second_m_in;
  logic [7:0] second_m_out;
  logic [7:0] second_room;
  logic       second_changed;

  assign k_in_limit = FIELD_LIMIT - first_k1;
  assign m1_room = FRAME_ROOM - first_m1;
  assign m_in_limit = (m1_room < FIELD_LIMIT) ? m1_room : FIELD_LIMIT;
  assign k_in_over = first_k_in > k_in_limit;
  assign k_out_over = first_k_out > first_k1;
  assign m_in_over = first_m_in > m_in_limit;

  dm_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_k1 <= first_k1;
    second_k_in <= k_in_over ? k_in_limit : first_k_in;
    second_k_out <= k_out_over ? first_k1 : first_k_out;
    second_m1 <= first_m1;
    second_m_in <= m_in_over ? m_in_limit : first_m_in;
    second_m_out <= first_m_out;
    second_room <= m1_room;
    second_changed <= first_changed | k_in_over | k_out_over | m_in_over;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  // Outer field length, registered by the entry store
  logic [7:0] m_out_room;
  logic [7:0] m_out_limit;
  logic       m_out_over;
  logic [7:0] clean_m_out;

  assign m_out_room = second_room - second_m_in;
  assign m_out_limit = (m_out_room < FIELD_LIMIT) ? m_out_room : FIELD_LIMIT;
  assign m_out_over = second_m_out > m_out_limit;
  assign clean_m_out = m_out_over ? m_out_limit : second_m_out;

  assign clean_valid = second_valid;
  assign clean_entry = {clean_m_out, second_m_in, second_m1, second_k_out, second_k_in, second_k1};
  assign clean_changed = second_changed | m_out_over;

endmodule
