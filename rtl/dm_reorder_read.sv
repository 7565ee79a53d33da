// Read side of the reorder. Groups are taken in order once their quarter-3
// words have arrived, and only the blocks that got a frame are read,
// one word at a time into the capture register. The word register then
// sends one beat in every step and takes the next word from the capture
// register with its last beat, so a stream of full groups leaves without a
// gap.
module dm_reorder_read (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              checks_on,  // read by the RTL checks alone
  input  logic              core_step,
  input  logic              scan_en,
  input  logic              group_decided,
  input  logic [3:0]        group_frames,
  input  logic              group_complete,
  input  logic [1:0][63:0]  read_data,
  output logic              read_issue,
  output logic              read_sram,
  output logic [6:0]        read_addr,
  output logic              push,
  output logic [15:0]       push_data,
  output logic              push_last
);

  logic             decision_enable;
  logic             decision_clk;
  logic [2:0]       decide_group;
  logic [3:0]       frames_table [8];

  logic [2:0]       groups_ready;
  logic             group_take;
  logic [3:0]       take_frames;
  logic             read_active;
  logic [2:0]       read_group;
  logic [2:0]       read_tile;
  logic [1:0]       read_quarter;
  logic [2:0]       last_tile;

  logic             read_pending;
  logic             pending_sram;
  logic             pending_last;
  logic             capture_valid;
  logic [63:0]      capture_data;
  logic             capture_last;

  logic             word_valid;
  logic [1:0]       word_beat;
  logic             word_last;
  logic             word_load;
  logic             word_clk;
  logic [63:0]      word_data;

  // Frames of each group, from the feeder's decisions (groups 1, 2, ...)
  assign decision_enable = group_decided || core_reset;

  dm_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (decision_enable),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    if (core_reset) begin
      decide_group <= 3'd1;
    end else begin
      frames_table[decide_group] <= group_frames;
      decide_group <= decide_group + 3'd1;
    end
  end

  // Group sequencing. A full stream stays gapless because every group is
  // taken the same number of cycles after its quarter-3 event, whether the
  // reader was idle or busy, and the next group's first read is due in
  // exactly that cycle. Completion must therefore never wait for the writer,
  // which yields to reads.
  assign group_take = !read_active && (groups_ready != 3'd0);
  assign take_frames = frames_table[read_group];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      groups_ready <= 3'd0;
    end else begin
      groups_ready <= groups_ready + 3'(group_complete) - 3'(group_take);
    end
  end

  // Read address, one word per issue, block after block
  assign read_issue = read_active && !capture_valid && !read_pending;
  assign read_sram = read_tile[0];
  assign read_addr = {read_group, read_tile[2:1], read_quarter};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_active <= 1'b0;
      read_group <= 3'd1;
    end else if (group_take) begin
      if (take_frames == 4'd0) begin
        read_group <= read_group + 3'd1;
      end else begin
        read_active <= 1'b1;
        read_tile <= 3'd0;
        read_quarter <= 2'd0;
        last_tile <= 3'(take_frames - 4'd1);
      end
    end else if (read_issue) begin
      read_quarter <= read_quarter + 2'd1;
      if (read_quarter == 2'd3) begin
        read_tile <= read_tile + 3'd1;
        if (read_tile == last_tile) begin
          read_active <= 1'b0;
          read_group <= read_group + 3'd1;
        end
      end
    end
  end

  // Capture register, never frozen, so a read in flight always lands
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (read_pending) begin
        capture_valid <= 1'b1;
      end else if (word_load) begin
        capture_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      pending_sram <= read_sram;
      pending_last <= (read_quarter == 2'd3);
    end
    if (read_pending) begin
      capture_data <= read_data[pending_sram];
      capture_last <= pending_last;
    end
  end

  // Word register, four beats per word, one beat per step
  assign word_load = capture_valid && (!word_valid || (core_step && word_beat == 2'd3));

  dm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= capture_data;
    word_last <= capture_last;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_valid <= 1'b0;
      word_beat <= 2'd0;
    end else if (word_load) begin
      word_valid <= 1'b1;
      word_beat <= 2'd0;
    end else if (core_step && word_valid) begin
      word_beat <= word_beat + 2'd1;
      if (word_beat == 2'd3) begin
        word_valid <= 1'b0;
      end
    end
  end

  assign push = core_step && word_valid && !core_reset;
  assign push_data = word_data[16 * word_beat +: 16];
  assign push_last = word_last && (word_beat == 2'd3);

  // Checks: no lost completion, and no decision overwritten before use
  always_ff @(posedge clk) begin
    if (checks_on && !core_reset) begin
      assert (!(group_complete && groups_ready == 3'd7));
      if (group_decided && decide_group == read_group) begin
        assert (!read_active && groups_ready == 3'd0);
      end
    end
  end

endmodule
