// Four-state check of dm_top's control outputs through and after reset, with
// out_ready held low. Every input is driven to a known value from time 0,
// both resets are asserted at time 0, and from the end of the minimum core
// reset (eight core cycles) in_ready, out_valid, ahb_hreadyout and ahb_hresp
// must be 0 or 1 at every core_clk and fab_clk falling edge.
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_HALF_NS = 0.4545;
  localparam real FAB_HALF_NS = 1.25;
  localparam int MIN_RESET_CYCLES = 8;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int MAX_REPORTS = 10;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic [15:0] out_data;
  logic out_ready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  dm_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_ready     (out_ready),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = !core_clk;
  always #(FAB_HALF_NS) fab_clk = !fab_clk;

  int core_cycles = 0;
  int checks = 0;
  int errors = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  task automatic check(input string clock_name);
    logic [3:0] outputs;
    outputs = {in_ready, out_valid, ahb_hreadyout, ahb_hresp};
    checks++;
    if ($isunknown(outputs)) begin
      errors++;
      if (errors <= MAX_REPORTS) begin
        $display("X/Z at %0.3f ns (%s, core cycle %0d): in_ready=%b out_valid=%b ahb_hreadyout=%b ahb_hresp=%b",
                 $realtime, clock_name, core_cycles, in_ready, out_valid, ahb_hreadyout, ahb_hresp);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check("core_clk");
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      check("fab_clk");
    end
  end

  initial begin
    // Core reset held for the minimum, then checked while it lasts
    repeat (MIN_RESET_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - MIN_RESET_CYCLES) @(posedge core_clk);

    // HRESETn leaves reset on a fab_clk edge, the core reset at any time
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    #0.2;
    core_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (checks == 0) begin
      $display("FAIL reset_x: no cycle was checked");
    end else if (errors != 0) begin
      $display("FAIL reset_x: %0d of %0d samples had an X or Z control output", errors, checks);
    end else begin
      $display("PASS reset_x: %0d samples over %0d core cycles, no X or Z on in_ready, out_valid, ahb_hreadyout, ahb_hresp",
               checks, core_cycles - MIN_RESET_CYCLES);
    end
    $finish;
  end

endmodule
