// AHB-Lite slave of the register port, on fab_clk. CTRL, STATUS and TABLE_LO
// are served at once, and any transfer we do not accept gets the two-cycle
// ERROR. The status counters, the table read-back and the TABLE_HI commit go
// to the core through a four-phase request and acknowledge, and we hold the
// bus in wait states until the core answers. The state machine is reset
// through the synchronized copy of HRESETn, but the bus is read only at
// edges where the pin itself is high: a master in reset drives IDLE, and
// its HWDATA is not valid.
module dm_ahb_slave (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fabric_reset_n,
  input  logic        checks_on,       // read by the RTL checks alone
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ctrl_enable,
  input  logic        core_in_reset,
  output logic        request,
  output logic        request_commit,
  output logic        request_table,
  output logic [6:0]  request_word,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  output logic        table_write_enable,
  output logic [5:0]  table_write_address,
  output logic [63:0] table_write_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_CORE,
    FINISH,
    ERROR
  } state_t;

  state_t state;

  logic hreadyout_q;
  logic hresp_q;
  logic [31:0] hrdata_q;
  logic ctrl_write_pending;
  logic low_write_pending;
  logic high_write_pending;
  logic [31:0] holding;
  logic phase_commit;
  logic phase_table;
  logic [6:0] phase_word;
  logic reset_seen;
  logic finish_error;
  logic [2:0] settle_count;
  logic settled;

  // Address decode
  logic transfer;
  logic word_size;
  logic select_ctrl;
  logic select_status;
  logic select_counter;
  logic select_table;
  logic write_ctrl;
  logic write_low;
  logic read_local;
  logic core_access;
  logic accepted;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & fab_rst_n;
  assign word_size = ahb_hsize == 3'd2;
  assign select_ctrl = ahb_haddr == 12'h000;
  assign select_status = ahb_haddr == 12'h004;
  assign select_counter = (ahb_haddr[11:4] == 8'h01 || ahb_haddr == 12'h020) && ahb_haddr[1:0] == 2'b00;
  assign select_table = ahb_haddr[11:9] == 3'b100 && ahb_haddr[1:0] == 2'b00;

  assign write_ctrl = select_ctrl & ahb_hwrite;
  assign write_low = select_table & ~ahb_haddr[2] & ahb_hwrite;
  assign read_local = (select_ctrl | select_status) & ~ahb_hwrite;
  assign core_access = select_counter & ~ahb_hwrite | select_table & (ahb_haddr[2] | ~ahb_hwrite);
  assign accepted = word_size & (write_ctrl | write_low | read_local | core_access);

  // Handshake steps
  logic request_start;
  logic request_done;

  assign request_start = state == WAIT_CORE && !request && !acknowledge && settled && !core_in_reset;
  assign request_done = state == WAIT_CORE && request && acknowledge;

  // Transfer state and response
  always_ff @(posedge fab_clk) begin
    if (!fabric_reset_n) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      ctrl_write_pending <= 1'b0;
      low_write_pending <= 1'b0;
      high_write_pending <= 1'b0;
      request <= 1'b0;
      reset_seen <= 1'b0;
      finish_error <= 1'b0;
    end else begin
      ctrl_write_pending <= 1'b0;
      low_write_pending <= 1'b0;
      high_write_pending <= 1'b0;
      case (state)
        IDLE: begin
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b0;
          if (transfer) begin
            if (!accepted || core_access && core_in_reset) begin
              state <= ERROR;
              hreadyout_q <= 1'b0;
              hresp_q <= 1'b1;
            end else if (core_access) begin
              state <= WAIT_CORE;
              hreadyout_q <= 1'b0;
              high_write_pending <= ahb_hwrite;
            end else begin
              ctrl_write_pending <= write_ctrl;
              low_write_pending <= write_low;
            end
          end
        end
        WAIT_CORE: begin
          if (!request && core_in_reset) begin
            state <= FINISH;
            finish_error <= 1'b1;
          end
          if (request_start) begin
            request <= 1'b1;
          end
          if (request_done) begin
            state <= FINISH;
            finish_error <= response_error | reset_seen | core_in_reset;
          end
          if (request && core_in_reset) begin
            reset_seen <= 1'b1;
          end
        end
        FINISH: begin
          request <= 1'b0;
          reset_seen <= 1'b0;
          if (finish_error || core_in_reset) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end else begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end
        ERROR: begin
          state <= IDLE;
          hreadyout_q <= 1'b1;
          hresp_q <= 1'b1;
        end
      endcase

      // HRESETn low at this edge: the bus is released at once, and the
      // synchronized reset catches up with the state within two edges
      if (!fab_rst_n) begin
        hreadyout_q <= 1'b1;
        hresp_q <= 1'b0;
      end
    end
  end

  // After a fabric reset the core may still be finishing a request that the
  // reset cut short, and its acknowledge can arrive several cycles later. A
  // new request therefore waits for seven quiet cycles after the release.
  assign settled = settle_count == 3'd7;

  always_ff @(posedge fab_clk) begin
    if (!fabric_reset_n) begin
      settle_count <= 3'd0;
    end else if (acknowledge && !settled) begin
      settle_count <= 3'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  // Core access fields, from the address phase
  always_ff @(posedge fab_clk) begin
    if (state == IDLE && transfer && core_access) begin
      phase_commit <= ahb_hwrite;
      phase_table <= select_table;
      phase_word <= ahb_haddr[8:2];
    end
  end

  // Request fields, held from the rise of request until the next one
  always_ff @(posedge fab_clk) begin
    if (request_start) begin
      request_commit <= phase_commit;
      request_table <= phase_table;
      request_word <= phase_word;
    end
  end

  // CTRL
  always_ff @(posedge fab_clk) begin
    if (!fabric_reset_n) begin
      ctrl_enable <= 1'b0;
    end else if (ctrl_write_pending && fab_rst_n) begin
      ctrl_enable <= ahb_hwdata[0];
    end
  end

  // TABLE_LO holding register
  logic holding_clk;

  dm_clock_gate u_holding_gate (
    .clk         (fab_clk),
    .enable      (low_write_pending & fab_rst_n),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= ahb_hwdata;
  end

  // Read data, and the high half of a commit. No write returns data, so a
  // TABLE_HI write takes HWDATA into the read data register on its first
  // data-phase edge, and the table is written from registers alone.
  logic local_bit;
  logic read_data_load;
  logic [31:0] read_data_next;
  logic read_data_clk;

  assign local_bit = select_ctrl ? (ctrl_write_pending ? ahb_hwdata[0] : ctrl_enable) : core_in_reset;
  assign read_data_load = state == IDLE && transfer && word_size && read_local || request_done && !request_commit
                          || high_write_pending && fab_rst_n;
  assign read_data_next = high_write_pending ? ahb_hwdata
                          : state == WAIT_CORE ? response_data : {31'd0, local_bit};

  dm_clock_gate u_read_data_gate (
    .clk         (fab_clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    hrdata_q <= read_data_next;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // Table write, on the last wait state of a commit. A fabric reset that
  // falls before the high half is taken reaches the state through the
  // synchronizer at least one edge ahead of the earliest commit, so the
  // entry keeps its old value.
  assign table_write_enable = state == FINISH && request_commit && !finish_error && !core_in_reset;
  assign table_write_address = request_word[6:1];
  assign table_write_data = {hrdata_q, holding};

  // Protocol checks
  error_response : assert property (@(posedge fab_clk) !checks_on || !fabric_reset_n || (state == ERROR) == (hresp_q && !hreadyout_q));

  commit_under_request : assert property (@(posedge fab_clk) !checks_on || !table_write_enable || request && acknowledge);

endmodule
