// Amplitude tile: three binary matchers in lockstep over five slots.
// Level-1 decides inner or outer for each position, and one visit later the
// branch that level-1 chose makes the low index bit. The merged indices are
// packed 32 to a word per slot and sent with their slot and quarter. Every
// input and output is registered here, and the registered reset forces every
// clock gate on and overrides the advance enable.
module dm_tile (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 adv,
  input  logic [dm_pkg::W-1:0] bc_recip,
  input  logic                 bc_start,
  input  logic                 ld_valid,
  input  logic [2:0]           ld_addr,
  input  logic [63:0]          ld_data,
  output logic                 amp_valid,
  output logic [4:0]           amp_tag,
  output logic [63:0]          amp_data,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out
);

  localparam int W = dm_pkg::W;
  localparam int SLOTS = dm_pkg::SLOTS;
  localparam logic [7:0] BLOCK_LEN = 8'(dm_pkg::BLOCK_LEN);

  // chains are stitched in the flow
  assign scan_out = 2'b00;

  // input registers
  logic         rst_n_q;
  logic         adv_q;
  logic [W-1:0] bc_recip_q;
  logic         bc_start_q;
  logic         ld_valid_q;
  logic [2:0]   ld_addr_q;
  logic [63:0]  ld_data_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
    adv_q <= adv;
    bc_recip_q <= bc_recip;
    bc_start_q <= bc_start;
    ld_valid_q <= ld_valid;
    ld_addr_q <= ld_addr;
    ld_data_q <= ld_data;
  end

  logic reset;
  logic step;

  assign reset = ~rst_n_q;
  assign step = adv_q | reset;

  // slot rings, one-hot slot in S1 and in S5
  // Every user gets its own copy of the ring. One ring alone drives about 600
  // loads, and its buffer tree took most of the S1 cycle after placement.
  localparam int RINGS = 5;
  localparam int RING_LEVEL1 = 0;
  localparam int RING_INNER = 1;
  localparam int RING_OUTER = 2;
  localparam int RING_STATE = 3;
  localparam int RING_PACKER = 4;

  logic             ring_clk;
  logic [SLOTS-1:0] slot_first [0:RINGS-1];
  logic [SLOTS-1:0] slot_last  [0:RINGS-1];

  dm_clock_gate u_ring_gate (
    .clk         (core_clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  // S5 holds the slot that was in S1 four steps ago, (t + 1) mod 5
  always_ff @(posedge ring_clk) begin
    for (int ring = 0; ring < RINGS; ring++) begin
      if (reset) begin
        slot_first[ring] <= SLOTS'(1);
        slot_last[ring] <= SLOTS'(2);
      end else begin
        slot_first[ring] <= {slot_first[ring][SLOTS-2:0], slot_first[ring][SLOTS-1]};
        slot_last[ring] <= {slot_last[ring][SLOTS-2:0], slot_last[ring][SLOTS-1]};
      end
    end
  end

  // preload buffer
  logic [127:0] level1_field;
  logic [127:0] inner_field;
  logic [127:0] outer_field;
  logic [7:0]   level1_ones;
  logic [7:0]   inner_ones;
  logic [7:0]   outer_ones;
  logic [7:0]   inner_count;

  dm_preload u_preload (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write        (ld_valid_q),
    .address      (ld_addr_q),
    .data         (ld_data_q),
    .level1_field (level1_field),
    .inner_field  (inner_field),
    .outer_field  (outer_field),
    .level1_ones  (level1_ones),
    .inner_ones   (inner_ones),
    .outer_ones   (outer_ones)
  );

  assign inner_count = BLOCK_LEN - level1_ones;

  // slot state
  logic         live_first;
  logic         select_first;
  logic         branch_start_first;
  logic [W-1:0] branch_recip_first;
  logic [W-1:0] branch_recip_last;

  // level-1
  logic [7:0] level1_count_first;
  logic       level1_start_last;
  logic       level1_decision_last;

  dm_matcher u_level1 (
    .clk           (core_clk),
    .reset         (reset),
    .step          (step),
    .scan_en       (scan_en),
    .slot_first    (slot_first[RING_LEVEL1]),
    .slot_last     (slot_last[RING_LEVEL1]),
    .request       (1'b1),
    .start         (bc_start_q),
    .recip         (bc_recip_q),
    .count_init    (BLOCK_LEN),
    .ones_init     (level1_ones),
    .field_init    (level1_field),
    .count_first   (level1_count_first),
    .start_last    (level1_start_last),
    .decision_last (level1_decision_last),
    .count_last    ()
  );

  // inner branch
  logic       inner_decision_last;
  logic [7:0] inner_count_last;

  dm_matcher u_inner (
    .clk           (core_clk),
    .reset         (reset),
    .step          (step),
    .scan_en       (scan_en),
    .slot_first    (slot_first[RING_INNER]),
    .slot_last     (slot_last[RING_INNER]),
    .request       (~select_first),
    .start         (branch_start_first),
    .recip         (branch_recip_first),
    .count_init    (inner_count),
    .ones_init     (inner_ones),
    .field_init    (inner_field),
    .count_first   (),
    .start_last    (),
    .decision_last (inner_decision_last),
    .count_last    (inner_count_last)
  );

  // outer branch
  logic       outer_decision_last;
  logic [7:0] outer_count_last;

  dm_matcher u_outer (
    .clk           (core_clk),
    .reset         (reset),
    .step          (step),
    .scan_en       (scan_en),
    .slot_first    (slot_first[RING_OUTER]),
    .slot_last     (slot_last[RING_OUTER]),
    .request       (select_first),
    .start         (branch_start_first),
    .recip         (branch_recip_first),
    .count_init    (level1_ones),
    .ones_init     (outer_ones),
    .field_init    (outer_field),
    .count_first   (),
    .start_last    (),
    .decision_last (outer_decision_last),
    .count_last    (outer_count_last)
  );

  // branch reciprocal for the slot's next visit
  // At visit 0 the branches still hold the old block, so their first lengths
  // come from the preload counts, which stay valid until visit 1.
  logic [7:0] branch_count_next;

  always_comb begin
    if (level1_start_last) begin
      branch_count_next = level1_decision_last ? level1_ones : inner_count;
    end else begin
      branch_count_next = level1_decision_last ? outer_count_last : inner_count_last;
    end
  end

  dm_recip_table u_branch_recip (
    .n     (branch_count_next),
    .recip (branch_recip_last)
  );

  dm_slot_state u_slot_state (
    .clk                (core_clk),
    .reset              (reset),
    .step               (step),
    .scan_en            (scan_en),
    .slot_first         (slot_first[RING_STATE]),
    .slot_last          (slot_last[RING_STATE]),
    .start_last         (level1_start_last),
    .decision_last      (level1_decision_last),
    .recip_last         (branch_recip_last),
    .live_first         (live_first),
    .select_first       (select_first),
    .branch_start_first (branch_start_first),
    .recip_first        (branch_recip_first)
  );

  // merge and packer
  logic        emit;
  logic [4:0]  tag;
  logic [63:0] word;

  dm_packer u_packer (
    .clk                 (core_clk),
    .reset               (reset),
    .step                (step),
    .scan_en             (scan_en),
    .slot_last           (slot_last[RING_PACKER]),
    .live_first          (live_first),
    .level1_count_first  (level1_count_first),
    .select_first        (select_first),
    .inner_decision_last (inner_decision_last),
    .outer_decision_last (outer_decision_last),
    .emit                (emit),
    .tag                 (tag),
    .word                (word)
  );

  // output registers
  logic amp_clk;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      amp_valid <= 1'b0;
    end else begin
      amp_valid <= adv_q & emit;
    end
  end

  dm_clock_gate u_amp_gate (
    .clk         (core_clk),
    .enable      (reset | (adv_q & emit)),
    .test_enable (scan_en),
    .gated_clk   (amp_clk)
  );

  always_ff @(posedge amp_clk) begin
    if (reset) begin
      amp_tag <= '0;
    end else begin
      amp_tag <= tag;
    end
  end

  always_ff @(posedge amp_clk) begin
    amp_data <= word;
  end

endmodule
