// Lacebark-DM distribution matcher, top level
module dm_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [15:0] out_data,
  input  logic        out_ready,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int W = dm_pkg::W;

  logic             schedule_reset;
  logic             tile_rst_n;
  logic             core_reset;
  logic             core_step;
  logic [6:0]       sched_count;
  logic             tile_adv;
  logic [W-1:0]     tile_recip;
  logic             tile_start;

  logic             core_enable;
  logic             lookup_req;
  logic [5:0]       lookup_index;
  logic             lookup_ready;
  logic             lookup_valid;
  logic [63:0]      lookup_entry;
  logic             count_frame;
  logic             count_block;
  logic             count_cleaned;
  logic             count_empty;
  logic             count_stall;

  logic [7:0]       feeder_valid;
  logic [2:0]       feeder_addr;
  logic [63:0]      feeder_data;
  logic [7:0]       load_valid;
  logic [2:0]       load_addr;
  logic [63:0]      load_data;
  logic             group_decided;
  logic [3:0]       group_frames;
  logic             feeder_ready;
  logic             reorder_valid;

  logic [7:0]       amp_valid;
  logic [7:0][4:0]  amp_tag;
  logic [7:0][63:0] amp_data;

  // Chains are stitched in the netlist
  assign scan_out = 9'd0;

  // Qualifier of the core_clk checks, read by assertions alone (synthesis
  // drops it). Gate-level runs start every register at random, so the
  // checks run only while core_rst_n is high at this edge and was at the one
  // before: the pin is the one signal defined from the first edge, and the
  // bench holds it low from time 0.
  logic core_rst_seen_n;
  logic core_checks_on;

  always_ff @(posedge core_clk) begin
    core_rst_seen_n <= core_rst_n;
  end

  assign core_checks_on = core_rst_n && core_rst_seen_n;

  // Payload ports closed from the assertion of core_rst_n. The units see
  // the reset only four edges later, and what they take or send meanwhile
  // is flushed by it.
  assign in_ready = feeder_ready & core_rst_n;
  assign out_valid = reorder_valid & core_rst_n;

  dm_reset_pipeline u_reset (
    .clk            (core_clk),
    .rst_in_n       (core_rst_n),
    .schedule_reset (schedule_reset),
    .tile_rst_n     (tile_rst_n),
    .core_reset     (core_reset)
  );

  dm_broadcast u_broadcast (
    .clk            (core_clk),
    .schedule_reset (schedule_reset),
    .core_reset     (core_reset),
    .checks_on      (core_checks_on),
    .out_ready      (out_ready),
    .scan_en        (scan_en),
    .adv            (tile_adv),
    .bc_recip       (tile_recip),
    .bc_start       (tile_start),
    .core_step      (core_step),
    .sched_count    (sched_count)
  );

  dm_feeder u_feeder (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .checks_on     (core_checks_on),
    .core_step     (core_step),
    .sched_count   (sched_count),
    .core_enable   (core_enable),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (feeder_ready),
    .lookup_req    (lookup_req),
    .lookup_index  (lookup_index),
    .lookup_ready  (lookup_ready),
    .lookup_valid  (lookup_valid),
    .lookup_entry  (lookup_entry),
    .ld_valid      (feeder_valid),
    .ld_addr       (feeder_addr),
    .ld_data       (feeder_data),
    .group_decided (group_decided),
    .group_frames  (group_frames),
    .count_frame   (count_frame),
    .count_cleaned (count_cleaned),
    .count_empty   (count_empty),
    .scan_en       (scan_en)
  );

  dm_regs u_regs (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .core_checks_on (core_checks_on),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .core_enable   (core_enable),
    .lookup_req    (lookup_req),
    .lookup_index  (lookup_index),
    .lookup_ready  (lookup_ready),
    .lookup_valid  (lookup_valid),
    .lookup_entry  (lookup_entry),
    .count_frame   (count_frame),
    .count_block   (count_block),
    .count_cleaned (count_cleaned),
    .count_empty   (count_empty),
    .count_stall   (count_stall),
    .scan_en       (scan_en)
  );

  // Load bus distribution register in the central channel
  always_ff @(posedge core_clk) begin
    load_valid <= feeder_valid;
    load_addr <= feeder_addr;
    load_data <= feeder_data;
  end

  dm_tile u_tile0 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .adv       (tile_adv),
    .bc_recip  (tile_recip),
    .bc_start  (tile_start),
    .ld_valid  (load_valid[0]),
    .ld_addr   (load_addr),
    .ld_data   (load_data),
    .amp_valid (amp_valid[0]),
    .amp_tag   (amp_tag[0]),
    .amp_data  (amp_data[0]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  dm_tile u_tile1 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .adv       (tile_adv),
    .bc_recip  (tile_recip),
    .bc_start  (tile_start),
    .ld_valid  (load_valid[1]),
    .ld_addr   (load_addr),
    .ld_data   (load_data),
    .amp_valid (amp_valid[1]),
    .amp_tag   (amp_tag[1]),
    .amp_data  (amp_data[1]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  dm_tile u_tile2 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .adv       (tile_adv),
    .bc_recip  (tile_recip),
    .bc_start  (tile_start),
    .ld_valid  (load_valid[2]),
    .ld_addr   (load_addr),
    .ld_data   (load_data),
    .amp_valid (amp_valid[2]),
    .amp_tag   (amp_tag[2]),
    .amp_data  (amp_data[2]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  dm_tile u_tile3 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .adv       (tile_adv),
    .bc_recip  (tile_recip),
    .bc_start  (tile_start),
    .ld_valid  (load_valid[3]),
    .ld_addr   (load_addr),
    .ld_data   (load_data),
    .amp_valid (amp_valid[3]),
    .amp_tag   (amp_tag[3]),
    .amp_data  (amp_data[3]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  dm_tile u_tile4 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .adv       (tile_adv),
    .bc_recip  (tile_recip),
    .bc_start  (tile_start),
    .ld_valid  (load_valid[4]),
    .ld_addr   (load_addr),
    .ld_data   (load_data),
    .amp_valid (amp_valid[4]),
    .amp_tag   (amp_tag[4]),
    .amp_data  (amp_data[4]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  dm_tile u_tile5 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .adv       (tile_adv),
    .bc_recip  (tile_recip),
    .bc_start  (tile_start),
    .ld_valid  (load_valid[5]),
    .ld_addr   (load_addr),
    .ld_data   (load_data),
    .amp_valid (amp_valid[5]),
    .amp_tag   (amp_tag[5]),
    .amp_data  (amp_data[5]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  dm_tile u_tile6 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .adv       (tile_adv),
    .bc_recip  (tile_recip),
    .bc_start  (tile_start),
    .ld_valid  (load_valid[6]),
    .ld_addr   (load_addr),
    .ld_data   (load_data),
    .amp_valid (amp_valid[6]),
    .amp_tag   (amp_tag[6]),
    .amp_data  (amp_data[6]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  dm_tile u_tile7 (
    .core_clk  (core_clk),
    .rst_n     (tile_rst_n),
    .adv       (tile_adv),
    .bc_recip  (tile_recip),
    .bc_start  (tile_start),
    .ld_valid  (load_valid[7]),
    .ld_addr   (load_addr),
    .ld_data   (load_data),
    .amp_valid (amp_valid[7]),
    .amp_tag   (amp_tag[7]),
    .amp_data  (amp_data[7]),
    .scan_en   (scan_en),
    .scan_in   (2'b00),
    .scan_out  ()
  );

  dm_reorder u_reorder (
    .clk           (core_clk),
    .core_reset    (core_reset),
    .checks_on     (core_checks_on),
    .core_step     (core_step),
    .sched_count   (sched_count),
    .scan_en       (scan_en),
    .amp_valid     (amp_valid),
    .amp_tag       (amp_tag),
    .amp_data      (amp_data),
    .group_decided (group_decided),
    .group_frames  (group_frames),
    .out_ready     (out_ready),
    .out_valid     (reorder_valid),
    .out_data      (out_data),
    .count_block   (count_block),
    .count_stall   (count_stall)
  );

endmodule
