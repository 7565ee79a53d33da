// Write side of the reorder: channel registers for the tiles' amplitude
// words, the slot-to-group bookkeeping and the SRAM writer. The eight tiles
// emit together, so one event carries a word of every tile for the same slot
// and quarter. The event's region group is the slot's current group, or the
// one five groups before for a quarter-3 word, and the writer stores the
// eight words as four pairs, one word into each SRAM, yielding to reads.
// A quarter-3 event completes its group as soon as it is captured. The
// reader reaches the first quarter-3 word three reads later, at least nine
// cycles on, and the writer has stored it by then.
module dm_reorder_write (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              checks_on,  // read by the RTL checks alone
  input  logic              core_step,
  input  logic [6:0]        sched_count,
  input  logic              scan_en,
  input  logic [7:0]        amp_valid,
  input  logic [7:0][4:0]   amp_tag,
  input  logic [7:0][63:0]  amp_data,
  input  logic              write_stall,
  output logic              write_pending,
  output logic              write_valid,
  output logic [6:0]        write_addr,
  output logic [1:0][63:0]  write_data,
  output logic              group_complete
);

  localparam int SLOTS = dm_pkg::SLOTS;

  logic             channel_clk;
  logic             event_valid;
  logic [4:0]       event_tag;
  logic [7:0][63:0] event_data;
  logic [2:0]       event_slot;
  logic [1:0]       event_quarter;

  logic             group_start;
  logic             schedule_enable;
  logic             schedule_clk;
  logic [2:0]       start_group;
  logic [2:0]       start_slot;
  logic             lap_done;
  logic [2:0]       slot_group [SLOTS];

  logic             write_busy;
  logic [1:0]       write_pair;
  logic [2:0]       write_region;
  logic [1:0]       write_quarter;
  logic [2:0]       event_region;

  // Channel registers
  dm_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (amp_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    event_tag <= amp_tag[0];
    event_data <= amp_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= amp_valid[0];
    end
  end

  assign event_slot = event_tag[4:2];
  assign event_quarter = event_tag[1:0];

  // Group of each slot, updated at every group start
  assign group_start = core_step && (sched_count == 7'd0);
  assign schedule_enable = group_start || core_reset;

  dm_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (schedule_enable),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  // Group g starts in slot 3g mod 5, so the slot moves on by three
  always_ff @(posedge schedule_clk) begin
    if (core_reset) begin
      start_group <= 3'd0;
      start_slot <= 3'd0;
      lap_done <= 1'b0;
    end else begin
      slot_group[start_slot] <= start_group;
      start_group <= start_group + 3'd1;
      if (start_slot >= 3'd2) begin
        start_slot <= start_slot - 3'd2;
      end else begin
        start_slot <= start_slot + 3'd3;
      end
      if (start_group == 3'd6) begin
        lap_done <= 1'b1;
      end
    end
  end

  // A quarter-3 word arrives during group g + 5 and belongs to group g.
  // Until group 6 has started such words are from group 0, which is always
  // empty, or from slots that held no block yet, so they are not counted.
  always_comb begin
    if (event_quarter == 2'd3) begin
      event_region = slot_group[event_slot] + 3'd3;
    end else begin
      event_region = slot_group[event_slot];
    end
  end

  // SRAM writer
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_busy <= 1'b0;
      write_pair <= 2'd0;
    end else if (event_valid) begin
      write_busy <= 1'b1;
      write_pair <= 2'd0;
      write_region <= event_region;
      write_quarter <= event_quarter;
    end else if (write_valid) begin
      write_pair <= write_pair + 2'd1;
      if (write_pair == 2'd3) begin
        write_busy <= 1'b0;
      end
    end
  end

  assign write_valid = write_busy && !write_stall;
  assign write_addr = {write_region, write_pair, write_quarter};
  assign write_data[0] = event_data[{write_pair, 1'b0}];
  assign write_data[1] = event_data[{write_pair, 1'b1}];
  assign write_pending = write_busy;
  assign group_complete = event_valid && (event_quarter == 2'd3) && lap_done;

  // Checks: lockstep tiles, and a whole event written before the next
  always_ff @(posedge clk) begin
    if (checks_on && !core_reset) begin
      for (int tile = 1; tile < 8; tile++) begin
        assert (amp_valid[tile] == amp_valid[0]);
        assert (!amp_valid[0] || amp_tag[tile] == amp_tag[0]);
      end
      assert (!(event_valid && write_busy));
      assert (!event_valid || event_slot < 3'(SLOTS));
    end
  end

endmodule
