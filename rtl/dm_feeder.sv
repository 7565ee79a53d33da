// Input side of the core. We pack input beats two by two into 64-bit words and
// stage whole frames in two 128x64 SRAMs, even frame words in one and odd words
// in the other, so that any two adjacent words of a frame come out in one read.
// At every load deadline the unit decides how many staged frames the next
// group takes, and over the following steps it loads every tile's preload.
module dm_feeder (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        checks_on,  // read by the RTL checks alone
  input  logic        core_step,
  input  logic [6:0]  sched_count,
  input  logic        core_enable,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        lookup_req,
  output logic [5:0]  lookup_index,
  input  logic        lookup_ready,
  input  logic        lookup_valid,
  input  logic [63:0] lookup_entry,
  output logic [7:0]  ld_valid,
  output logic [2:0]  ld_addr,
  output logic [63:0] ld_data,
  output logic        group_decided,
  output logic [3:0]  group_frames,
  output logic        count_frame,
  output logic        count_cleaned,
  output logic        count_empty,
  input  logic        scan_en
);

  // Input port registers
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        ready_seen;
  logic        beat_taken;

  always_ff @(posedge core_clk) begin
    in_valid_q <= in_valid;
    in_data_q <= in_data;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= in_ready;
    end
  end

  assign beat_taken = in_valid_q & ready_seen & ~core_reset;

  // Write position
  logic [6:0] write_frame;
  logic [2:0] write_beat;
  logic       write_now;
  logic       frame_staged;

  assign write_now = beat_taken & (write_beat[1:0] == 2'd3);
  assign frame_staged = beat_taken & (write_beat == 3'd7);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_beat <= 3'd0;
    end else if (beat_taken) begin
      write_beat <= write_beat + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_frame <= 7'd0;
    end else if (frame_staged) begin
      write_frame <= write_frame + 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_frame <= 1'b0;
    end else begin
      count_frame <= frame_staged;
    end
  end

  // Beats 0 to 2 of each four wait here, beat 3 goes straight to the SRAMs
  logic [31:0] beat_store [3];

  for (genvar i = 0; i < 3; i++) begin : g_beat_store
    logic        store_enable;
    logic        store_clk;
    logic [31:0] stored_beat;

    assign store_enable = beat_taken & (write_beat[1:0] == 2'(i));
    assign beat_store[i] = stored_beat;

    dm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (store_enable),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored_beat <= in_data_q;
    end
  end

  // Input flow control, counted in beats against the 64 frame slots. The
  // beat in the port register and the one that may be taken while in_ready is
  // already high are counted, since neither is in write_beat yet.
  logic [6:0] frames_in_sram;
  logic [6:0] read_frame;
  logic [9:0] beats_bound;

  assign frames_in_sram = write_frame - read_frame;
  assign beats_bound = {frames_in_sram, write_beat} + {9'd0, beat_taken} + {9'd0, in_ready};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= core_enable & ~beats_bound[9];
    end
  end

  // Frame reader, one frame in two reads of half a frame
  logic       read_half;
  logic       frame_held;
  logic       frame_release;
  logic       frame_read_want;
  logic       frame_read_now;
  logic [6:0] select_frame;
  logic       select_read_want;
  logic       select_read_now;

  // A frame is read only after its selector, so its slot is never freed
  // before the lookup has its copy.
  assign frame_read_want = read_half | ((~frame_held | frame_release) & (read_frame != select_frame));

  // Writes first, then selector reads, then frame reads. Selector reads go
  // ahead of frame reads to keep the load bus handshake off their path.
  assign select_read_now = select_read_want & ~write_now;
  assign frame_read_now = frame_read_want & ~write_now & ~select_read_now;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_frame <= 7'd0;
      read_half <= 1'b0;
    end else if (frame_read_now) begin
      read_half <= ~read_half;
      if (read_half) begin
        read_frame <= read_frame + 7'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_held <= 1'b0;
    end else if (frame_read_now & ~read_half) begin
      frame_held <= 1'b1;
    end else if (frame_release) begin
      frame_held <= 1'b0;
    end
  end

  // Staging SRAMs
  logic [6:0]  write_addr;
  logic [6:0]  read_addr;
  logic        even_ce;
  logic [6:0]  even_addr;
  logic [63:0] even_rdata;
  logic        odd_ce;
  logic [6:0]  odd_addr;
  logic [63:0] odd_rdata;

  assign write_addr = {write_frame[5:0], write_beat[2]};
  assign read_addr = {read_frame[5:0], read_half};

  assign even_ce = write_now | frame_read_now | select_read_now;
  assign odd_ce = write_now | frame_read_now;

  always_comb begin
    if (write_now) begin
      even_addr = write_addr;
    end else if (select_read_now) begin
      even_addr = {select_frame[5:0], 1'b0};
    end else begin
      even_addr = read_addr;
    end
  end

  assign odd_addr = write_now ? write_addr : read_addr;

  dm_sram_128x64 u_even_sram (
    .clk   (core_clk),
    .ce    (even_ce),
    .we    (write_now),
    .addr  (even_addr),
    .wdata ({beat_store[1], beat_store[0]}),
    .rdata (even_rdata)
  );

  dm_sram_128x64 u_odd_sram (
    .clk   (core_clk),
    .ce    (odd_ce),
    .we    (write_now),
    .addr  (odd_addr),
    .wdata ({in_data_q, beat_store[2]}),
    .rdata (odd_rdata)
  );

  // Frame register, the SRAM capture. It is ungated so that no read is lost.
  logic         capture_frame;
  logic         capture_half;
  logic [127:0] frame_low;
  logic [127:0] frame_high;
  logic         low_valid;
  logic         high_valid;
  logic         frame_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      capture_frame <= 1'b0;
    end else begin
      capture_frame <= frame_read_now;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_half <= read_half;
  end

  always_ff @(posedge core_clk) begin
    if (capture_frame & ~capture_half) begin
      frame_low <= {odd_rdata, even_rdata};
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture_frame & capture_half) begin
      frame_high <= {odd_rdata, even_rdata};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      low_valid <= 1'b0;
    end else if (capture_frame & ~capture_half) begin
      low_valid <= 1'b1;
    end else if (frame_release) begin
      low_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      high_valid <= 1'b0;
    end else if (capture_frame & capture_half) begin
      high_valid <= 1'b1;
    end else if (frame_release) begin
      high_valid <= 1'b0;
    end
  end

  assign frame_ready = low_valid & high_valid;

  // Group decision at the load deadline
  logic [6:0] assigned_frame;
  logic [6:0] staged_count;
  logic       deadline;
  logic       frames_waiting;
  logic       decided_once;
  logic [3:0] take;

  assign staged_count = write_frame - assigned_frame;
  assign deadline = core_step & ~core_reset & (sched_count == 7'd8);

  always_comb begin
    if (staged_count >= 7'd8) begin
      take = 4'd8;
    end else if (frames_waiting) begin
      take = staged_count[3:0];
    end else begin
      take = 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      assigned_frame <= 7'd0;
      frames_waiting <= 1'b0;
      decided_once <= 1'b0;
      group_frames <= 4'd0;
    end else if (deadline) begin
      assigned_frame <= assigned_frame + {3'd0, take};
      frames_waiting <= staged_count != {3'd0, take};
      decided_once <= 1'b1;
      group_frames <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      group_decided <= 1'b0;
    end else begin
      group_decided <= deadline;
    end
  end

  // Empty blocks are counted in the first eight steps of their group, one
  // per tile, when the group's blocks start.
  logic tile_empty;

  assign tile_empty = decided_once & (sched_count[6:3] == 4'd0) & ({1'b0, sched_count[2:0]} >= group_frames);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_empty <= 1'b0;
    end else begin
      count_empty <= core_step & tile_empty;
    end
  end

  // Lookups ahead of the load
  logic [6:0]  emit_frame;
  logic        entry_ready;
  logic [47:0] entry;

  dm_feeder_lookup u_lookup (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .staged_frame     (write_frame),
    .emit_frame       (emit_frame),
    .select_frame     (select_frame),
    .select_read_want (select_read_want),
    .select_read_now  (select_read_now),
    .select_rdata     (even_rdata[5:0]),
    .lookup_req       (lookup_req),
    .lookup_index     (lookup_index),
    .lookup_ready     (lookup_ready),
    .lookup_valid     (lookup_valid),
    .lookup_entry     (lookup_entry),
    .entry_ready      (entry_ready),
    .entry            (entry),
    .count_cleaned    (count_cleaned)
  );

  // Load bus
  dm_feeder_loader u_loader (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .checks_on     (checks_on),
    .core_step     (core_step),
    .sched_count   (sched_count),
    .scan_en       (scan_en),
    .group_start   (group_decided),
    .group_frames  (group_frames),
    .entry_ready   (entry_ready),
    .entry         (entry),
    .frame_ready   (frame_ready),
    .frame         ({frame_high, frame_low}),
    .frame_release (frame_release),
    .emit_frame    (emit_frame),
    .ld_valid      (ld_valid),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data)
  );

  // Every earlier group must be loaded by the next deadline
  always_ff @(posedge core_clk) begin
    if (checks_on && deadline) begin
      assert (emit_frame == assigned_frame);
    end
  end

endmodule
