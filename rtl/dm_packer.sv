// Merge of the level-1 and branch decisions into indices, packed per slot.
// The index of position p is complete in S5 of visit p + 1, when it is shifted
// in at the top of the slot's 64-bit word, so after 32 visits position 32 q
// sits in bits 1:0. The word leaves when it takes the last index of a quarter.
module dm_packer (
  input  logic        clk,
  input  logic        reset,
  input  logic        step,
  input  logic        scan_en,
  input  logic [4:0]  slot_last,
  input  logic        live_first,
  input  logic [7:0]  level1_count_first,
  input  logic        select_first,
  input  logic        inner_decision_last,
  input  logic        outer_decision_last,
  output logic        emit,
  output logic [4:0]  tag,
  output logic [63:0] word
);

  localparam int SLOTS = dm_pkg::SLOTS;
  localparam int STAGES = 4;

  // S1 position of the branches, 127 - n of level-1 before its step
  logic [6:0] position;
  logic       quarter_end;

  assign position = ~level1_count_first[6:0];
  assign quarter_end = live_first & (position[4:0] == 5'b11111);

  // pipeline to S5
  logic       pipe_clk;
  logic [STAGES-1:0] emit_pipe;
  logic [1:0] quarter_pipe [0:STAGES-1];
  logic [STAGES-1:0] select_pipe;

  dm_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (reset) begin
      emit_pipe <= '0;
    end else begin
      emit_pipe <= {emit_pipe[STAGES-2:0], quarter_end};
    end
  end

  always_ff @(posedge pipe_clk) begin
    quarter_pipe[0] <= position[6:5];
    select_pipe <= {select_pipe[STAGES-2:0], select_first};
    for (int stage = 1; stage < STAGES; stage++) begin
      quarter_pipe[stage] <= quarter_pipe[stage - 1];
    end
  end

  // S5 merge
  logic       select_last;
  logic [1:0] index;

  assign select_last = select_pipe[STAGES-1];
  assign index = {select_last, select_last ? outer_decision_last : inner_decision_last};

  // slot words
  logic [63:0] words [0:SLOTS-1];
  logic [63:0] word_last;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_word
    logic word_clk;

    dm_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (step & slot_last[slot])),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [63:0] stored;

    always_ff @(posedge word_clk) begin
      stored <= {index, stored[63:2]};
    end

    assign words[slot] = stored;
  end

  always_comb begin
    word_last = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      word_last |= words[slot] & {64{slot_last[slot]}};
    end
  end

  // slot number of S5
  logic [2:0] slot_number;

  always_comb begin
    slot_number = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_number |= slot_last[slot] ? 3'(slot) : 3'd0;
    end
  end

  assign emit = emit_pipe[STAGES-1];
  assign tag = {slot_number, quarter_pipe[STAGES-1]};
  assign word = {index, word_last[63:2]};

endmodule
