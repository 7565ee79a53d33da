// Per-slot state shared by the three matchers: live bit, the last level-1
// decision, the branch start marker and the branch reciprocal of the next
// visit. Each slot is written in its S5 and read in its next S1.
module dm_slot_state (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 step,
  input  logic                 scan_en,
  input  logic [4:0]           slot_first,
  input  logic [4:0]           slot_last,
  input  logic                 start_last,
  input  logic                 decision_last,
  input  logic [dm_pkg::W-1:0] recip_last,
  output logic                 live_first,
  output logic                 select_first,
  output logic                 branch_start_first,
  output logic [dm_pkg::W-1:0] recip_first
);

  localparam int W = dm_pkg::W;
  localparam int SLOTS = dm_pkg::SLOTS;

  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] select;
  logic [SLOTS-1:0] branch_start;
  logic [W-1:0]     recip [0:SLOTS-1];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    dm_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (step & slot_last[slot])),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic         live_bit;
    logic         select_bit;
    logic         branch_start_bit;
    logic [W-1:0] recip_value;

    always_ff @(posedge slot_clk) begin
      if (reset) begin
        live_bit <= 1'b0;
        select_bit <= 1'b0;
        branch_start_bit <= 1'b0;
      end else begin
        live_bit <= live_bit | start_last;
        select_bit <= decision_last;
        branch_start_bit <= start_last;
      end
    end

    always_ff @(posedge slot_clk) begin
      recip_value <= recip_last;
    end

    assign live[slot] = live_bit;
    assign select[slot] = select_bit;
    assign branch_start[slot] = branch_start_bit;
    assign recip[slot] = recip_value;
  end

  // S1 read
  always_comb begin
    recip_first = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      recip_first |= recip[slot] & {W{slot_first[slot]}};
    end
  end

  assign live_first = |(live & slot_first);
  assign select_first = |(select & slot_first);
  assign branch_start_first = |(branch_start & slot_first);

endmodule
