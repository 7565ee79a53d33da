// Register port, composition table and status counters. The AHB-Lite slave
// runs on fab_clk and the table reads, the counters and the core side of the
// handshake on core_clk. Every crossing between them is listed below, with the
// flop it starts from.
module dm_regs (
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
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_checks_on,  // read by the RTL checks alone
  output logic        core_enable,
  input  logic        lookup_req,
  input  logic [5:0]  lookup_index,
  output logic        lookup_ready,
  output logic        lookup_valid,
  output logic [63:0] lookup_entry,
  input  logic        count_frame,
  input  logic        count_block,
  input  logic        count_cleaned,
  input  logic        count_empty,
  input  logic        count_stall,
  input  logic        scan_en
);

  // ahb_hburst and ahb_hprot are not used

  // Fabric reset. HRESETn may fall at any time, so it asserts through the
  // synchronized copy. It rises synchronously to fab_clk, so the release acts
  // on the pin itself and a transfer in the first cycle after it is taken.
  logic fab_rst_sync_n;
  logic fabric_reset_n;

  dm_sync_bit u_fabric_reset_sync (
    .clk      (fab_clk),
    .data_in  (fab_rst_n),
    .data_out (fab_rst_sync_n)
  );

  assign fabric_reset_n = fab_rst_n | fab_rst_sync_n;

  // Qualifier of the fab_clk checks, read by assertions alone (synthesis
  // drops it). Gate-level runs start every register at random, so the
  // checks run only while HRESETn is high at this edge and was at the one
  // before: the pin is the one signal defined from the first edge, and the
  // bench holds it low from time 0.
  logic fab_rst_seen_n;
  logic fabric_checks_on;

  always_ff @(posedge fab_clk) begin
    fab_rst_seen_n <= fab_rst_n;
  end

  assign fabric_checks_on = fab_rst_n && fab_rst_seen_n;

  // Fabric side
  logic ctrl_enable;
  logic core_in_reset;
  logic request;
  logic request_commit;
  logic request_table;
  logic [6:0] request_word;
  logic acknowledge;
  logic acknowledge_sync;
  logic [31:0] response_data;
  logic response_error;
  logic table_write_enable;
  logic [5:0] table_write_address;
  logic [63:0] table_write_data;

  dm_ahb_slave u_ahb (
    .fab_clk             (fab_clk),
    .fab_rst_n           (fab_rst_n),
    .fabric_reset_n      (fabric_reset_n),
    .checks_on           (fabric_checks_on),
    .scan_en             (scan_en),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .ctrl_enable         (ctrl_enable),
    .core_in_reset       (core_in_reset),
    .request             (request),
    .request_commit      (request_commit),
    .request_table       (request_table),
    .request_word        (request_word),
    .acknowledge         (acknowledge_sync),
    .response_data       (response_data),
    .response_error      (response_error),
    .table_write_enable  (table_write_enable),
    .table_write_address (table_write_address),
    .table_write_data    (table_write_data)
  );

  // Crossings into core_clk
  //   ctrl_enable   from u_ahb.ctrl_enable
  //   request       from u_ahb.request
  //   request_commit, request_table, request_word from u_ahb, held while
  //   request is high and qualified by request_sync
  logic request_sync;

  dm_sync_bit u_enable_sync (
    .clk      (core_clk),
    .data_in  (ctrl_enable),
    .data_out (core_enable)
  );

  dm_sync_bit u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Crossings into fab_clk
  //   core_reset    from the top's core reset pipeline register
  //   acknowledge   from u_port.acknowledge
  //   response_data, response_error from u_port, held while acknowledge is
  //   high and qualified by acknowledge_sync
  dm_sync_bit u_core_reset_sync (
    .clk      (fab_clk),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  dm_sync_bit u_acknowledge_sync (
    .clk      (fab_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Core side
  logic [2:0] counter_select;
  logic [31:0] counter_value;
  logic read_enable;
  logic [5:0] read_address;
  logic [63:0] read_data;

  dm_table_port u_port (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .checks_on      (core_checks_on),
    .scan_en        (scan_en),
    .request        (request_sync),
    .request_commit (request_commit),
    .request_table  (request_table),
    .request_word   (request_word),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .counter_select (counter_select),
    .counter_value  (counter_value),
    .lookup_req     (lookup_req),
    .lookup_index   (lookup_index),
    .lookup_ready   (lookup_ready),
    .lookup_valid   (lookup_valid),
    .lookup_entry   (lookup_entry),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  dm_status_counters u_counters (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .increment  ({count_stall, count_empty, count_cleaned, count_block, count_frame}),
    .select     (counter_select),
    .value      (counter_value)
  );

  // Table: written on fab_clk, read on core_clk
  dm_regfile_64x64 u_table (
    .write_clk     (fab_clk),
    .write_enable  (table_write_enable),
    .write_address (table_write_address),
    .write_data    (table_write_data),
    .read_clk      (core_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

endmodule
