// Table lookups for the feeder. We read each staged frame's selector from the
// even SRAM in frame order, look its entry up and keep the cleaned entries of
// up to eight frames ahead of the load. Looking up early keeps the load
// window clear of the pauses that table commits put on lookups.
module dm_feeder_lookup (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic [6:0]  staged_frame,
  input  logic [6:0]  emit_frame,
  output logic [6:0]  select_frame,
  output logic        select_read_want,
  input  logic        select_read_now,
  input  logic [5:0]  select_rdata,
  output logic        lookup_req,
  output logic [5:0]  lookup_index,
  input  logic        lookup_ready,
  input  logic        lookup_valid,
  input  logic [63:0] lookup_entry,
  output logic        entry_ready,
  output logic [47:0] entry,
  output logic        count_cleaned
);

  // Selector read
  logic [6:0] frames_ahead;
  logic       select_pending;
  logic       selector_valid;
  logic [5:0] selector;
  logic       lookup_pending;

  assign frames_ahead = select_frame - emit_frame;
  assign select_read_want = (select_frame != staged_frame) & (frames_ahead[6:3] == 4'd0) & ~select_pending & ~selector_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      select_frame <= 7'd0;
    end else if (select_read_now) begin
      select_frame <= select_frame + 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      select_pending <= 1'b0;
    end else begin
      select_pending <= select_read_now;
    end
  end

  // SRAM capture, ungated so that it never misses the read data
  always_ff @(posedge core_clk) begin
    if (select_pending) begin
      selector <= select_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      selector_valid <= 1'b0;
    end else if (select_pending) begin
      selector_valid <= 1'b1;
    end else if (lookup_req) begin
      selector_valid <= 1'b0;
    end
  end

  // Lookup, one outstanding
  assign lookup_req = selector_valid & ~lookup_pending & lookup_ready;
  assign lookup_index = selector;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_pending <= 1'b0;
    end else if (lookup_req) begin
      lookup_pending <= 1'b1;
    end else if (lookup_valid) begin
      lookup_pending <= 1'b0;
    end
  end

  // Cleaning
  logic        clean_valid;
  logic [47:0] clean_entry;
  logic        clean_changed;

  dm_entry_clean u_clean (
    .clk           (core_clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .entry_load    (lookup_valid & lookup_pending),
    .entry         (lookup_entry),
    .clean_valid   (clean_valid),
    .clean_entry   (clean_entry),
    .clean_changed (clean_changed)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_cleaned <= 1'b0;
    end else begin
      count_cleaned <= clean_valid & clean_changed;
    end
  end

  // Entry store, indexed by frame number modulo 8
  logic [6:0]  entry_frame;
  logic [47:0] stored_entry [8];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_frame <= 7'd0;
    end else if (clean_valid) begin
      entry_frame <= entry_frame + 7'd1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_store
    logic        store_enable;
    logic        store_clk;
    logic [47:0] stored;

    assign store_enable = clean_valid & (entry_frame[2:0] == 3'(i));
    assign stored_entry[i] = stored;

    dm_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (store_enable),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= clean_entry;
    end
  end

  assign entry_ready = entry_frame != emit_frame;
  assign entry = stored_entry[emit_frame[2:0]];

endmodule
