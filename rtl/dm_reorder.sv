// Reorder: tile words into two SRAMs, blocks out in stream order.
// Word address is {group mod 8, tile[2:1], quarter}, and tile[0] picks the
// SRAM, so region b mod 64 holds block b. Reads take the port over writes,
// because the writer has 32 steps for each event and reads keep the stream.
module dm_reorder (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              checks_on,  // read by the RTL checks alone
  input  logic              core_step,
  input  logic [6:0]        sched_count,
  input  logic              scan_en,
  input  logic [7:0]        amp_valid,
  input  logic [7:0][4:0]   amp_tag,
  input  logic [7:0][63:0]  amp_data,
  input  logic              group_decided,
  input  logic [3:0]        group_frames,
  input  logic              out_ready,
  output logic              out_valid,
  output logic [15:0]       out_data,
  output logic              count_block,
  output logic              count_stall
);

  logic             write_pending;
  logic             write_valid;
  logic [6:0]       write_addr;
  logic [1:0][63:0] write_data;
  logic             group_complete;
  logic             read_issue;
  logic             read_sram;
  logic [6:0]       read_addr;
  logic [1:0][63:0] read_data;
  logic             push;
  logic [15:0]      push_data;
  logic             push_last;
  logic [1:0]       sram_ce;
  logic [6:0]       sram_addr;

  dm_reorder_write u_write (
    .clk            (clk),
    .core_reset     (core_reset),
    .checks_on      (checks_on),
    .core_step      (core_step),
    .sched_count    (sched_count),
    .scan_en        (scan_en),
    .amp_valid      (amp_valid),
    .amp_tag        (amp_tag),
    .amp_data       (amp_data),
    .write_stall    (read_issue),
    .write_pending  (write_pending),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .group_complete (group_complete)
  );

  dm_reorder_read u_read (
    .clk            (clk),
    .core_reset     (core_reset),
    .checks_on      (checks_on),
    .core_step      (core_step),
    .scan_en        (scan_en),
    .group_decided  (group_decided),
    .group_frames   (group_frames),
    .group_complete (group_complete),
    .read_data      (read_data),
    .read_issue     (read_issue),
    .read_sram      (read_sram),
    .read_addr      (read_addr),
    .push           (push),
    .push_data      (push_data),
    .push_last      (push_last)
  );

  // SRAM ports
  assign sram_ce[0] = read_issue ? !read_sram : write_valid;
  assign sram_ce[1] = read_issue ? read_sram : write_valid;
  assign sram_addr = read_issue ? read_addr : write_addr;

  dm_sram_128x64 u_sram0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (write_valid),
    .addr  (sram_addr),
    .wdata (write_data[0]),
    .rdata (read_data[0])
  );

  dm_sram_128x64 u_sram1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (write_valid),
    .addr  (sram_addr),
    .wdata (write_data[1]),
    .rdata (read_data[1])
  );

  // Check: a read never reaches a word of the event still being written
  always_ff @(posedge clk) begin
    if (checks_on && !core_reset && read_issue && write_pending) begin
      assert (!(read_addr[6:4] == write_addr[6:4] && read_addr[1:0] == write_addr[1:0]
                && read_addr[3:2] >= write_addr[3:2]));
    end
  end

  dm_skid_buffer u_skid (
    .clk        (clk),
    .core_reset (core_reset),
    .checks_on  (checks_on),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .push_last  (push_last),
    .out_ready  (out_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .block_done  (count_block),
    .stall_event (count_stall)
  );

endmodule
