// Output skid buffer: the port register and three entries behind it.
// A beat pushed while the port is free or draining goes straight to the port
// register, so a full-rate stream holds a single beat here. When out_ready
// falls the core makes at most three more steps, and the three entries take
// their beats.
module dm_skid_buffer (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        checks_on,  // read by the RTL checks alone
  input  logic        scan_en,
  input  logic        push,
  input  logic [15:0] push_data,
  input  logic        push_last,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [15:0] out_data,
  output logic        block_done,
  output logic        stall_event
);

  localparam int ENTRIES = 3;

  logic [16:0] entry_data [ENTRIES];
  logic [1:0]  entry_count;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  write_index_next;
  logic [1:0]  read_index_next;
  logic        port_last;
  logic        port_clk;
  logic        port_free;
  logic        port_load;
  logic        entry_read;
  logic        entry_write;
  logic        pop;

  assign pop = out_valid && out_ready;
  assign port_free = !out_valid || out_ready;
  assign entry_read = port_free && (entry_count != 2'd0);
  assign port_load = port_free && ((entry_count != 2'd0) || push);
  assign entry_write = push && !(port_free && entry_count == 2'd0);

  assign write_index_next = (write_index == 2'(ENTRIES - 1)) ? 2'd0 : write_index + 2'd1;
  assign read_index_next = (read_index == 2'(ENTRIES - 1)) ? 2'd0 : read_index + 2'd1;

  // Entries. The entry at write_index takes every pushed beat, even one that
  // bypasses to the port, so the gate enables stay clear of out_ready.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [16:0] stored;

    dm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_index == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_last, push_data};
    end

    assign entry_data[index] = stored;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_count <= 2'd0;
      write_index <= 2'd0;
      read_index <= 2'd0;
    end else begin
      entry_count <= entry_count + 2'(entry_write) - 2'(entry_read);
      if (entry_write) begin
        write_index <= write_index_next;
      end
      if (entry_read) begin
        read_index <= read_index_next;
      end
    end
  end

  // Port register at the east edge
  dm_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (entry_count != 2'd0) begin
      {port_last, out_data} <= entry_data[read_index];
    end else begin
      {port_last, out_data} <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      block_done <= 1'b0;
    end else begin
      if (port_free) begin
        out_valid <= (entry_count != 2'd0) || push;
      end
      block_done <= pop && port_last;
    end
  end

  // Stall event for STAT_STALLS, on the ungated clock: the port's own cycle
  // with a beat offered and refused
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stall_event <= 1'b0;
    end else begin
      stall_event <= out_valid && !out_ready;
    end
  end

  // Checks: no beat pushed into a full buffer, and no beat waiting behind
  // an empty port register
  always_ff @(posedge clk) begin
    if (checks_on && !core_reset) begin
      assert (!(entry_write && entry_count == 2'(ENTRIES) && !entry_read));
      assert (out_valid || entry_count == 2'd0);
    end
  end

endmodule
