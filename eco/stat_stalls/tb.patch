diff -ruN a/tb/dm_top_tb.sv b/tb/dm_top_tb.sv
--- a/tb/dm_top_tb.sv
+++ b/tb/dm_top_tb.sv
@@ -56,6 +56,9 @@
   localparam logic [11:0] ADDR_STAT_CLEANED = 12'h018;
   localparam logic [11:0] ADDR_STAT_EMPTY = 12'h01C;
   localparam logic [11:0] ADDR_TABLE = 12'h800;
+  // release 1.1
+  localparam logic [11:0] ADDR_STAT_STALLS = 12'h020;
+  localparam logic [11:0] ADDR_AFTER_STALLS = 12'h024;
 
   localparam logic [1:0] TRANS_IDLE = 2'b00;
   localparam logic [1:0] TRANS_NONSEQ = 2'b10;
@@ -190,6 +193,9 @@
   longint bubbles;
   longint max_latency;
   longint latency_limit;
+  // rising core_clk edges with out_valid = 1 and out_ready = 0 since the last
+  // core reset, the count that STAT_STALLS must return
+  longint stall_cycles;
 
   // entries committed since power-up; a frame is offered only after its entry
   logic entry_loaded [ENTRIES];
@@ -579,6 +585,7 @@
       blocks_since_reset = 0;
       ready_cycles = 0;
       held_beat = 1'b0;
+      stall_cycles = 0;
     end else begin
       if (held_beat && !(out_valid && out_data == held_data)) begin
         fail($sformatf("out_valid fell or out_data changed (%04h to %04h) without a transfer", held_data, out_data));
@@ -593,6 +600,9 @@
       end else if (out_ready && beats_received > 0) begin
         pending_bubbles = pending_bubbles + 1;
       end
+      if (out_valid && !out_ready) begin
+        stall_cycles = stall_cycles + 1;
+      end
     end
     if (in_ready_low_check && in_ready) begin
       fail("in_ready high while the input must be closed");
@@ -893,6 +903,277 @@
     set_ready_mode(saved_mode);
   endtask
 
+  // STAT_STALLS (release 1.1). The receiver counts the rising core_clk edges
+  // that see out_valid = 1 and out_ready = 0, from the last core reset on
+  // (stall_cycles). The block takes a stall into one event register and the
+  // counter takes the event on the next edge, and the core samples the count
+  // at least two cycles after a read's address phase, so a read that starts
+  // after the last stall cycle must return stall_cycles exactly. These checks
+  // run after each test's own checks.
+
+  // The STAT_STALLS phases run after a test's own steps, which keep their
+  // cycle limit; a phase adds its own cycles to it
+  task automatic extend_watchdog(input int cycles);
+    if (cycle + longint'(cycles) > cycle_limit) begin
+      cycle_limit = cycle + longint'(cycles);
+    end
+  endtask
+
+  // out_ready is held high from the falling edge before the address phase
+  // until the read ends, so no stall falls inside the read
+  task automatic check_stalls_exact(input string where, input logic need_stalls);
+    ready_mode_t saved_mode;
+    logic [31:0] value;
+    saved_mode = ready_mode;
+    set_ready_mode(READY_HIGH);
+    wait_core(1);
+    ahb_read(ADDR_STAT_STALLS, value);
+    $display("STAT_STALLS %s: %0d, bench count %0d, %0d wait states, core cycle %0d",
+             where, value, stall_cycles, ahb_wait_states, cycle);
+    if (!ahb_error && value !== 32'(stall_cycles)) begin
+      fail($sformatf("STAT_STALLS %s returned %0d, the bench counted %0d stall cycles since the core reset",
+                     where, value, stall_cycles));
+    end
+    if (need_stalls && stall_cycles == 0) begin
+      fail($sformatf("no stall cycle before the STAT_STALLS read %s", where));
+    end
+    set_ready_mode(saved_mode);
+  endtask
+
+  // A read while out_ready is held low and a beat waits, so every cycle of
+  // the read is a stall. It completes with OKAY, and its word is the count
+  // at the core's answer: at least the bench's count when the address phase
+  // starts and at most its count when the read ends. out_ready stays low.
+  task automatic check_stalls_frozen(input string where);
+    longint deadline;
+    longint count_start;
+    logic [31:0] value;
+    deadline = cycle + 3000;
+    set_ready_mode(READY_RANDOM);
+    while (cycle < deadline) begin
+      if (out_valid) begin
+        set_ready_mode(READY_LOW);
+        wait_core(2);
+        if (out_valid) begin
+          break;
+        end
+        set_ready_mode(READY_RANDOM);
+      end
+      @(negedge core_clk);
+    end
+    if (!out_valid || out_ready) begin
+      fail($sformatf("no beat waited at the port for the STAT_STALLS read %s", where));
+      return;
+    end
+    wait_core(random_range(1, 12));
+    @(negedge fab_clk);
+    count_start = stall_cycles;
+    ahb_transfer(1'b0, ADDR_STAT_STALLS, SIZE_WORD, 32'h0);
+    value = ahb_rdata;
+    $display("STAT_STALLS %s, out_ready low: %s %0d after %0d wait states, bench count %0d to %0d",
+             where, ahb_error ? "ERROR" : "OKAY", value, ahb_wait_states, count_start, stall_cycles);
+    if (ahb_error) begin
+      fail($sformatf("STAT_STALLS read %s with out_ready low got ERROR", where));
+    end else if (longint'(value) < count_start || longint'(value) > stall_cycles) begin
+      fail($sformatf("STAT_STALLS read %s with out_ready low returned %0d, the bench counted %0d when it started and %0d when it ended",
+                     where, value, count_start, stall_cycles));
+    end
+    if (stall_cycles == count_start) begin
+      fail($sformatf("the STAT_STALLS read %s with out_ready low saw no stall cycle", where));
+    end
+  endtask
+
+  // Frozen read, then a read right after the last stall cycle, then random
+  // back-pressure until the stream drains
+  task automatic stalls_during_traffic(input int frames, input string where);
+    extend_watchdog(6000);
+    load_used_entries(frames);
+    send_frames(frames);
+    set_ready_mode(READY_RANDOM);
+    wait_blocks(blocks_since_reset + 2);
+    check_stalls_frozen(where);
+    check_stalls_exact({where, ", right after the last stall"}, 1'b1);
+    set_ready_mode(READY_RANDOM);
+    wait_drained(6000);
+    check_stalls_exact({where, ", drained"}, 1'b1);
+  endtask
+
+  // A core reset alone in mid-traffic, asserted while out_ready is low and
+  // a beat waits. The count restarts from 0: a read in the first fabric
+  // cycle after the release gets ERROR if the handshake saw the reset, else
+  // OKAY with the stalls since the release, and the reads after it return
+  // the stalls since the release alone.
+  task automatic stalls_core_reset();
+    longint count_at_reset;
+    longint count_start;
+    logic [31:0] value;
+    extend_watchdog(6000);
+    check_stalls_exact("before the core reset", 1'b0);
+    ahb_write(ADDR_CTRL, 32'h1);
+    pace = PACE_GAPS;
+    load_used_entries(56);
+    send_frames(32);
+    set_ready_mode(READY_RANDOM);
+    wait_blocks(blocks_since_reset + 4);
+    check_stalls_frozen("before the core reset");
+    count_at_reset = stall_cycles;
+    $display("core reset with %0d stall cycles counted, frame %0d beat %0d, out_valid %0b",
+             count_at_reset, next_frame, beat_index, out_valid);
+    if (count_at_reset == 0 || !out_valid) begin
+      fail("the core reset for STAT_STALLS did not come during a stall");
+    end
+    assert_core_reset();
+    frame_limit = next_frame + 16;
+    wait_core(14);
+    release_core_reset();
+
+    // first fabric cycle after the release
+    count_start = stall_cycles;
+    ahb_transfer(1'b0, ADDR_STAT_STALLS, SIZE_WORD, 32'h0);
+    value = ahb_rdata;
+    if (ahb_error) begin
+      $display("STAT_STALLS right after the core reset: ERROR");
+    end else begin
+      $display("STAT_STALLS right after the core reset: OKAY %0d, bench count %0d to %0d", value, count_start, stall_cycles);
+      if (longint'(value) < count_start || longint'(value) > stall_cycles) begin
+        fail($sformatf("STAT_STALLS right after a core reset returned %0d, the bench counted %0d to %0d since the release",
+                       value, count_start, stall_cycles));
+      end
+    end
+    wait_status_clear();
+    check_stalls_exact("after the core reset, before traffic resumes", 1'b0);
+    set_ready_mode(READY_RANDOM);
+    wait_blocks(2);
+    check_stalls_frozen("after the core reset");
+    set_ready_mode(READY_RANDOM);
+    wait_drained(6000);
+    check_stalls_exact("after the core reset, drained", 1'b1);
+    $display("STAT_STALLS: %0d stall cycles before the core reset, %0d after it", count_at_reset, stall_cycles);
+  endtask
+
+  // A fabric reset alone in mid-traffic, asserted at a random phase while
+  // out_ready moves at random. The count goes on: the core drains during the
+  // reset, with stalls in its first 300 cycles, and a read in the first cycle
+  // after the release waits out the settle time and returns the whole count.
+  task automatic stalls_fab_reset();
+    int read_low;
+    int read_high;
+    int accepted_before;
+    longint count_at_reset;
+    longint count_at_release;
+    logic [31:0] value;
+
+    extend_watchdog(10000);
+
+    // wait states of a STAT_STALLS read in normal operation
+    read_low = 1000;
+    read_high = 0;
+    for (int sample = 0; sample < 6; sample++) begin
+      wait_core(random_range(0, 5));
+      check_stalls_exact("before the fabric reset", 1'b0);
+      read_low = ahb_wait_states < read_low ? ahb_wait_states : read_low;
+      read_high = ahb_wait_states > read_high ? ahb_wait_states : read_high;
+    end
+
+    ahb_write(ADDR_CTRL, 32'h1);
+    pace = PACE_GAPS;
+    load_used_entries(96);
+    send_frames(96);
+    set_ready_mode(READY_RANDOM);
+    wait_blocks(blocks_since_reset + 4);
+    while (!(out_valid && !out_ready)) begin
+      @(negedge core_clk);
+    end
+    if (next_frame >= frame_limit) begin
+      fail("every frame was sent before the fabric reset, so no traffic follows it");
+    end
+    count_at_reset = stall_cycles;
+    @(negedge fab_clk);
+    #(random_ns(0.05, 2.45));
+    fab_rst_n = 1'b0;
+    repeat (3) @(negedge fab_clk);
+    hreadyout_high_check = 1'b1;
+    wait_core(10);
+    in_ready_low_check = 1'b1;
+    accepted_before = frames_total;
+    $display("fabric reset with %0d stall cycles counted and %0d frames accepted", count_at_reset, accepted_before);
+    if (count_at_reset == 0) begin
+      fail("no stall cycle before the fabric reset");
+    end
+    // random back-pressure for the first 300 cycles of the drain, then none
+    wait_core(300);
+    set_ready_mode(READY_HIGH);
+    wait_blocks(accepted_before);
+    wait_core(20);
+    hreadyout_high_check = 1'b0;
+    in_ready_low_check = 1'b0;
+    if (out_valid || expected_frames.size() != 0) begin
+      fail("the core did not drain during the fabric reset");
+    end
+
+    // the stream is drained, so no stall falls inside the read
+    @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+    ahb_transfer(1'b0, ADDR_STAT_STALLS, SIZE_WORD, 32'h0);
+    value = ahb_rdata;
+    $display("STAT_STALLS in the first cycle after the fabric reset: %s %0d after %0d wait states (normal %0d to %0d), bench count %0d",
+             ahb_error ? "ERROR" : "OKAY", value, ahb_wait_states, read_low, read_high, stall_cycles);
+    if (ahb_error) begin
+      fail("STAT_STALLS read in the first cycle after a fabric reset got ERROR");
+    end else if (value !== 32'(stall_cycles)) begin
+      fail($sformatf("STAT_STALLS read in the first cycle after a fabric reset returned %0d, the bench counted %0d",
+                     value, stall_cycles));
+    end
+    if (ahb_wait_states < read_low + 6 - 1 || ahb_wait_states > read_high + 6 + 1) begin
+      fail($sformatf("STAT_STALLS read in the first cycle after a fabric reset took %0d wait states, expected %0d to %0d",
+                     ahb_wait_states, read_low + 6 - 1, read_high + 6 + 1));
+    end
+    if (stall_cycles <= count_at_reset) begin
+      fail("no stall cycle while the core drained during the fabric reset");
+    end
+
+    // CTRL was cleared; the partial frame and the rest follow
+    count_at_release = stall_cycles;
+    set_ready_mode(READY_RANDOM);
+    ahb_write(ADDR_CTRL, 32'h1);
+    wait_drained(8000);
+    check_stalls_exact("after the fabric reset, drained", 1'b1);
+    if (stall_cycles <= count_at_release) begin
+      fail("no stall cycle after the fabric reset");
+    end
+  endtask
+
+  // Register map around STAT_STALLS: a write to it, every size but word and
+  // any access to 0x024 get ERROR and change nothing
+  task automatic stalls_register_map();
+    check_stalls_exact("before the register map checks", 1'b0);
+    for (int size = 0; size < 8; size++) begin
+      if (size != 2) begin
+        ahb_expect_error(1'b0, ADDR_STAT_STALLS, 3'(size));
+        ahb_expect_error(1'b1, ADDR_STAT_STALLS, 3'(size));
+      end
+    end
+    ahb_expect_error(1'b1, ADDR_STAT_STALLS, SIZE_WORD);
+    ahb_expect_error(1'b0, ADDR_AFTER_STALLS, SIZE_WORD);
+    ahb_expect_error(1'b1, ADDR_AFTER_STALLS, SIZE_WORD);
+    ahb_expect_error(1'b0, 12'h021, SIZE_WORD);
+    ahb_expect_error(1'b0, 12'h022, SIZE_WORD);
+    ahb_expect_error(1'b0, 12'h028, SIZE_WORD);
+    check_stalls_exact("after the register map checks", 1'b0);
+  endtask
+
+  // During a core reset a STAT_STALLS read gets ERROR, and the first read
+  // after it returns 0 with nothing at the port
+  task automatic stalls_in_core_reset();
+    check_stalls_exact("before the last core reset", 1'b0);
+    assert_core_reset();
+    wait_core(8);
+    ahb_expect_error(1'b0, ADDR_STAT_STALLS, SIZE_WORD);
+    release_core_reset();
+    wait_status_clear();
+    ahb_read_expect(ADDR_STAT_STALLS, 32'h0);
+  endtask
+
   // resets
   task automatic assert_core_reset();
     @(posedge core_clk);
@@ -983,6 +1264,7 @@
     bubbles = 0;
     max_latency = 0;
     latency_limit = 0;
+    stall_cycles = 0;
     rewrite_check = 1'b0;
     for (int entry = 0; entry < ENTRIES; entry++) begin
       entry_loaded[entry] = 1'b0;
@@ -1039,6 +1321,7 @@
     check_counters(cleaned_for_subset());
     $display("FIGURE amplitudes_per_cycle %0.4f", per_cycle);
     $display("FIGURE cycles %0d", cycle - run_start_cycle);
+    check_stalls_exact("at the end", 1'b0);
   endtask
 
   // Random back-pressure and starvation, with the input enable dropped
@@ -1068,6 +1351,8 @@
       end
     end
     check_counters(cleaned_for_subset());
+    check_stalls_exact("at the end", 1'b1);
+    stalls_during_traffic(24, "during back-pressure");
   endtask
 
   // Single-cycle ready pulses, high then low, with the gap between them
@@ -1092,6 +1377,7 @@
       fail($sformatf("%0d cycles with out_ready high and no beat inside a full stream", bubbles));
     end
     check_counters(cleaned_for_subset());
+    check_stalls_exact("at the end", 1'b1);
   endtask
 
   task automatic test_core_reset();
@@ -1151,6 +1437,7 @@
     end
     check_entry(frame_entry(0), table_words[frame_entry(0)]);
     check_counters(cleaned_for_subset());
+    stalls_core_reset();
   endtask
 
   task automatic test_fab_reset();
@@ -1257,6 +1544,7 @@
     end
     check_settle_wait(spare, seen);
     ahb_read_expect(ADDR_CTRL, 32'h0);
+    stalls_fab_reset();
   endtask
 
   task automatic pulse_fabric_reset();
@@ -1409,6 +1697,7 @@
     send_frames(16);
     wait_drained(3000);
     check_counters(cleaned_for_subset());
+    stalls_in_core_reset();
   endtask
 
   // Entries that table2 changes are rewritten while their frames flow
@@ -1445,6 +1734,7 @@
       end
     end
     check_counters(cleaned_for_subset());
+    check_stalls_exact("at the end", 1'b0);
   endtask
 
   task automatic test_case_frames(input int count);
@@ -1457,6 +1747,7 @@
     end else begin
       check_counters(cleaned_for_subset());
     end
+    check_stalls_exact("at the end", 1'b0);
   endtask
 
   // Register map, then a long stall from reset with the feeder filled up
@@ -1493,7 +1784,9 @@
     end
     ahb_expect_error(1'b1, 12'h008, SIZE_WORD);
     ahb_expect_error(1'b0, 12'h00C, SIZE_WORD);
-    ahb_expect_error(1'b0, 12'h020, SIZE_WORD);
+    // 1.0 read 0x020 here; from release 1.1 that is STAT_STALLS, and 0x024 is
+    // the first unlisted word after it (an ERROR, so the run's timing is kept)
+    ahb_expect_error(1'b0, 12'h024, SIZE_WORD);
     ahb_expect_error(1'b1, 12'h100, SIZE_WORD);
     ahb_expect_error(1'b0, 12'h7FC, SIZE_WORD);
     ahb_expect_error(1'b1, 12'h002, SIZE_WORD);
@@ -1573,6 +1866,7 @@
     set_ready_mode(READY_HIGH);
     wait_drained(4000);
     check_counters(cleaned_for_subset());
+    stalls_register_map();
   endtask
 
   task automatic wait_cycle(input longint target);
@@ -1628,6 +1922,7 @@
     wait_drained(6000);
     $display("longest frame latency %0d cycles", max_latency);
     check_counters(cleaned_for_subset());
+    check_stalls_exact("at the end", 1'b0);
   endtask
 
   // Random back-pressure and input starvation together, over the whole
@@ -1687,6 +1982,7 @@
     $display("FIGURE pressure_amplitudes %0d", amplitudes);
     $display("FIGURE steps_after_fall %0d", worst_steps);
     $display("FIGURE skid_fill %0d", dm_top_tb_checks::freeze_worst_fill);
+    check_stalls_exact("at the end", 1'b1);
   endtask
 
   initial begin
