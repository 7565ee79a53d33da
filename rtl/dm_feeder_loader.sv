// Load bus sequencer. After each group decision we walk the group's 56 jobs,
// tile by tile and word by word, set each one up from the frame's cleaned
// entry, pass it through the two extraction stages, and issue it in a step
// inside the load window, one write per step. Empty tiles get zero words.
module dm_feeder_loader (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         checks_on,  // read by the RTL checks alone
  input  logic         core_step,
  input  logic [6:0]   sched_count,
  input  logic         scan_en,
  input  logic         group_start,
  input  logic [3:0]   group_frames,
  input  logic         entry_ready,
  input  logic [47:0]  entry,
  input  logic         frame_ready,
  input  logic [255:0] frame,
  output logic         frame_release,
  output logic [6:0]   emit_frame,
  output logic [7:0]   ld_valid,
  output logic [2:0]   ld_addr,
  output logic [63:0]  ld_data
);

  localparam logic [2:0] COUNTS_WORD = 3'd6;
  localparam logic [6:0] WINDOW_FIRST = 7'd9;
  localparam logic [6:0] WINDOW_LAST = 7'd124;

  // Job sequence
  logic       job_active;
  logic [2:0] job_tile;
  logic [2:0] job_word;
  logic       job_real;
  logic       job_counts;
  logic       job_free;
  logic       job_go;

  assign job_real = {1'b0, job_tile} < group_frames;
  assign job_counts = job_word == COUNTS_WORD;
  assign job_go = job_active & job_free & (entry_ready | ~job_real);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      job_active <= 1'b0;
      job_tile <= 3'd0;
      job_word <= 3'd0;
    end else if (group_start) begin
      job_active <= 1'b1;
      job_tile <= 3'd0;
      job_word <= 3'd0;
    end else if (job_go) begin
      if (job_counts) begin
        job_word <= 3'd0;
        job_tile <= job_tile + 3'd1;
        if (job_tile == 3'd7) begin
          job_active <= 1'b0;
        end
      end else begin
        job_word <= job_word + 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      emit_frame <= 7'd0;
    end else if (job_go & job_real & job_counts) begin
      emit_frame <= emit_frame + 7'd1;
    end
  end

  // Job setup from the cleaned entry
  logic [7:0] k1;
  logic [7:0] k_in;
  logic [7:0] k_out;
  logic [7:0] m1;
  logic [7:0] m_in;
  logic [7:0] m_out;
  logic [8:0] field_start;
  logic [7:0] field_length;
  logic [8:0] job_offset;
  logic [6:0] job_count;
  logic       job_direct;
  logic [23:0] job_value;

  assign k1 = entry[7:0];
  assign k_in = entry[15:8];
  assign k_out = entry[23:16];
  assign m1 = entry[31:24];
  assign m_in = entry[39:32];
  assign m_out = entry[47:40];

  always_comb begin
    case (job_word[2:1])
      2'd0: begin
        field_start = 9'd6;
        field_length = m1;
      end
      2'd1: begin
        field_start = 9'd6 + {1'b0, m1};
        field_length = m_in;
      end
      default: begin
        field_start = 9'd6 + {1'b0, m1} + {1'b0, m_in};
        field_length = m_out;
      end
    endcase
  end

  assign job_offset = field_start + {2'd0, job_word[0], 6'd0};

  always_comb begin
    if (job_word[0]) begin
      job_count = (field_length > 8'd64) ? 7'(field_length - 8'd64) : 7'd0;
    end else begin
      job_count = (field_length > 8'd64) ? 7'd64 : field_length[6:0];
    end
  end

  assign job_direct = ~job_real | job_counts;
  assign job_value = job_real ? {k_out, k_in, k1} : 24'd0;

  // Job register
  logic        job_clk;
  logic        setup_valid;
  logic        setup_direct;
  logic [2:0]  setup_tile;
  logic [2:0]  setup_word;
  logic [7:0]  setup_offset;
  logic [6:0]  setup_count;
  logic [23:0] setup_value;
  logic        setup_move;
  logic        stage_free;

  dm_clock_gate u_job_gate (
    .clk         (core_clk),
    .enable      (job_go),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    setup_direct <= job_direct;
    setup_tile <= job_tile;
    setup_word <= job_word;
    setup_offset <= job_offset[7:0];
    setup_count <= job_count;
    setup_value <= job_value;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      setup_valid <= 1'b0;
    end else if (job_go) begin
      setup_valid <= 1'b1;
    end else if (setup_move) begin
      setup_valid <= 1'b0;
    end
  end

  assign setup_move = setup_valid & (setup_direct | frame_ready) & stage_free;
  assign job_free = ~setup_valid | setup_move;
  assign frame_release = setup_move & ~setup_direct & (setup_word == 3'd5);

  // Extraction stages
  logic        stage_clk;
  logic        stage_valid;
  logic [2:0]  stage_tile;
  logic [2:0]  stage_word;
  logic [63:0] extract_word;
  logic        in_window;
  logic        issue;

  dm_field_extract u_extract (
    .clk     (core_clk),
    .scan_en (scan_en),
    .load    (setup_move),
    .frame   (frame),
    .offset  (setup_offset),
    .count   (setup_count),
    .direct  (setup_direct),
    .value   (setup_value),
    .word    (extract_word)
  );

  dm_clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (setup_move),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_tile <= setup_tile;
    stage_word <= setup_word;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else if (setup_move) begin
      stage_valid <= 1'b1;
    end else if (issue) begin
      stage_valid <= 1'b0;
    end
  end

  // Issue on the load bus
  logic load_clk;

  assign in_window = (sched_count >= WINDOW_FIRST) & (sched_count <= WINDOW_LAST);
  assign issue = stage_valid & core_step & ~core_reset & in_window;
  assign stage_free = ~stage_valid | issue;

  dm_clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    ld_addr <= stage_word;
    ld_data <= extract_word;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ld_valid <= 8'd0;
    end else if (issue) begin
      ld_valid <= 8'd1 << stage_tile;
    end else begin
      ld_valid <= 8'd0;
    end
  end

  // A group must be issued completely inside its own window
  always_ff @(posedge core_clk) begin
    if (checks_on & core_step & ~core_reset & (sched_count == WINDOW_LAST + 7'd1)) begin
      assert (~job_active & ~setup_valid & ~stage_valid);
    end
  end

endmodule
