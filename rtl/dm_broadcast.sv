// Advance enable and schedule broadcast to the tiles and the top's units.
// The ready at the east port is registered once and then drives the
// distribution register in the central channel, which feeds the tiles' edge
// registers and, through one more register, the top's units. The schedule
// counter moves one cycle ahead of the distribution register, so the triple
// (adv, bc_recip, bc_start) in that register always describes the same step.
// A ring of five entries follows the level-1 position of each slot.
module dm_broadcast (
  input  logic                clk,
  input  logic                schedule_reset,
  input  logic                core_reset,
  input  logic                checks_on,  // read by the RTL checks alone
  input  logic                out_ready,
  input  logic                scan_en,
  output logic                adv,
  output logic [dm_pkg::W-1:0] bc_recip,
  output logic                bc_start,
  output logic                core_step,
  output logic [6:0]          sched_count
);

  localparam int W = dm_pkg::W;
  localparam int SLOTS = dm_pkg::SLOTS;

  logic        port_ready;
  logic        advance;
  logic        schedule_clk;
  logic [6:0]  step_count;
  logic        slot_idle [SLOTS];
  logic [6:0]  slot_remaining [SLOTS];
  logic        head_idle;
  logic [6:0]  head_remaining;
  logic        group_start;
  logic [W-1:0] head_recip;
  logic [6:0]  count_dist;
  logic        step_q;

  // East port register
  always_ff @(posedge clk) begin
    port_ready <= out_ready;
  end

  assign advance = port_ready || schedule_reset;

  dm_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  // Schedule counter and slot ring. Each entry holds 128 - p modulo 128
  // for its slot, and a slot that has not started yet is idle.
  assign group_start = (step_count == 7'd0);

  always_comb begin
    if (group_start) begin
      head_idle = 1'b0;
      head_remaining = 7'd127;
    end else if (slot_idle[0]) begin
      head_idle = 1'b1;
      head_remaining = slot_remaining[0];
    end else begin
      head_idle = 1'b0;
      head_remaining = slot_remaining[0] - 7'd1;
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (schedule_reset) begin
      step_count <= 7'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_idle[slot] <= 1'b1;
        slot_remaining[slot] <= 7'd0;
      end
    end else begin
      step_count <= step_count + 7'd1;
      for (int slot = 0; slot < SLOTS - 1; slot++) begin
        slot_idle[slot] <= slot_idle[slot + 1];
        slot_remaining[slot] <= slot_remaining[slot + 1];
      end
      slot_idle[SLOTS - 1] <= head_idle;
      slot_remaining[SLOTS - 1] <= head_remaining;
    end
  end

  // An idle slot holds remaining = 0, which reads r(128)
  dm_recip_table u_recip (
    .n     ({1'b0, slot_remaining[0]}),
    .recip (head_recip)
  );

  // Distribution register in the central channel
  always_ff @(posedge clk) begin
    adv <= port_ready;
    bc_recip <= head_recip;
    bc_start <= group_start;
    count_dist <= step_count;
  end

  // Copy for the top's units, level with the tiles' edge registers
  always_ff @(posedge clk) begin
    step_q <= adv;
    sched_count <= count_dist;
  end

  assign core_step = step_q || core_reset;

  // Checks: bc_start comes exactly when the slot in S1 wraps to p = 0, and
  // the units' count moves by one in each of their steps
  always_ff @(posedge clk) begin
    if (checks_on && !schedule_reset && port_ready && !slot_idle[0]) begin
      assert ((slot_remaining[0] == 7'd0) == group_start);
    end
    if (checks_on && !core_reset) begin
      assert (count_dist == sched_count + 7'(step_q));
    end
  end

endmodule
