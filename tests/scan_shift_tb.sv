// Scan shift through every chain of a gate-level netlist: dm_tile alone
// (TOP = 0, two chains) or dm_top with its tiles (TOP = 1, nine chains).
// With scan_en high, each scan_in gets its own pseudo-random bit stream and
// each scan_out must return that stream after its chain's length in flops,
// given by +length<k>=N. Every SDFH flop has only QN, so the stream comes back
// inverted when the length is odd.
`timescale 1ns/1ps
module scan_shift_tb;

  parameter bit TOP = 1'b0;
  localparam int CHAINS = TOP ? 9 : 2;
  localparam int COMPARED = 256;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_REPORTS = 5;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  if (TOP) begin : g_top
    dm_top dut (
      .core_clk      (clk),
      .core_rst_n    (1'b1),
      .in_valid      (1'b0),
      .in_data       (32'd0),
      .in_ready      (),
      .out_valid     (),
      .out_data      (),
      .out_ready     (1'b0),
      .fab_clk       (clk),
      .fab_rst_n     (1'b1),
      .ahb_hsel      (1'b0),
      .ahb_haddr     (12'd0),
      .ahb_htrans    (2'd0),
      .ahb_hwrite    (1'b0),
      .ahb_hsize     (3'd2),
      .ahb_hburst    (3'd0),
      .ahb_hprot     (4'd0),
      .ahb_hwdata    (32'd0),
      .ahb_hready    (1'b1),
      .ahb_hreadyout (),
      .ahb_hresp     (),
      .ahb_hrdata    (),
      .scan_en       (1'b1),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end else begin : g_tile
    dm_tile dut (
      .core_clk (clk),
      .rst_n    (1'b1),
      .adv      (1'b0),
      .bc_recip (16'd0),
      .bc_start (1'b0),
      .ld_valid (1'b0),
      .ld_addr  (3'd0),
      .ld_data  (64'd0),
      .amp_valid (),
      .amp_tag  (),
      .amp_data (),
      .scan_en  (1'b1),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end

  // Stimulus and response of each chain, by cycle
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int length [CHAINS];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] next_lfsr(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // The delay at which a chain's output follows its input, negative when
  // inverted, or 0
  function automatic int found_length(input int chain, input int cycles);
    for (int delay = 1; delay + COMPARED <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int agreeing = 0;
        for (int cycle = delay; cycle < delay + COMPARED; cycle++) begin
          if (seen[chain][cycle] == (sent[chain][cycle - delay + 1] ^ polarity[0])) begin
            agreeing++;
          end
        end
        if (agreeing == COMPARED) begin
          return polarity ? -delay : delay;
        end
      end
    end
    return 0;
  endfunction

  // Lengths from the plusargs, and the cycles that the longest chain needs,
  // or 0 when a length is missing. Verilator drops a plusarg value read
  // straight into an array element, so each goes through a scalar.
  function automatic int read_lengths();
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        return 0;
      end
      length[chain] = value;
      if (value + COMPARED > cycles) begin
        cycles = value + COMPARED;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles needed, at most %0d", cycles, MAX_CYCLES);
      return 0;
    end
    return cycles;
  endfunction

  initial begin
    int cycles;
    int errors;
    int failed_chains;
    int found;

    failed_chains = 0;
    cycles = read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'(chain) * 32'h0101_0101;
    end

    // Without its lengths the run shifts nothing and fails. $finish would
    // not do, since Verilator lets the calling process run on.
    if (cycles == 0) begin
      failed_chains = CHAINS;
    end

    // The input for cycle n is set before its rising edge, and the output
    // after that edge is read at the next falling edge
    for (int cycle = 1; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = next_lfsr(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    for (int chain = 0; chain < CHAINS && cycles > 0; chain++) begin
      int first;
      errors = 0;
      first = 0;
      for (int cycle = length[chain]; cycle < length[chain] + COMPARED; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - length[chain] + 1] ^ length[chain][0])) begin
          errors++;
          if (first == 0) begin
            first = cycle;
          end
        end
      end
      if (errors == 0) begin
        if (length[chain][0]) begin
          $display("PASS scan_shift chain %0d: %0d flops, %0d bits returned inverted", chain,
                   length[chain], COMPARED);
        end else begin
          $display("PASS scan_shift chain %0d: %0d flops, %0d bits returned", chain, length[chain],
                   COMPARED);
        end
      end else begin
        string diagnosis;
        failed_chains++;
        found = found_length(chain, cycles);
        if (found == 0) begin
          diagnosis = "the output follows the input at no length";
        end else if (found < 0) begin
          diagnosis = $sformatf("the output follows the input after %0d flops, inverted", -found);
        end else begin
          diagnosis = $sformatf("the output follows the input after %0d flops", found);
        end
        $display("FAIL scan_shift chain %0d: %0d of %0d bits wrong for %0d flops, first after cycle %0d; %s",
                 chain, errors, COMPARED, length[chain], first, diagnosis);
      end
    end

    if (failed_chains == 0) begin
      $display("PASS scan_shift: all %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule
